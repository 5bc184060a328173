# usage: tclsh handoff_check.tcl present|sdc|liberty [-unloaded LIST] FILE...
lassign $argv kind
set files [lrange $argv 1 end]
set failures 0
set unloaded {}
if {[lindex $files 0] eq "-unloaded"} {
    set channel [open [lindex $files 1]]
    set unloaded [split [string trim [read $channel]] \n]
    close $channel
    set files [lrange $files 2 end]
}

proc fail {file reason} {
    global kind failures
    puts "FAIL $kind $file: $reason"
    incr failures
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# every view is there and holds something
proc check_present {file} {
    if {![file exists $file]} {
        fail $file "missing"
    } elseif {[file size $file] == 0} {
        fail $file "empty"
    }
}

# written constraints stand alone: no script, no environment, and the clocks and port budgets as numbers
proc check_sdc {file} {
    set text [read_text $file]
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp {^\s*#} $line]} {
            continue
        }
        if {[regexp {(^|[\s;\[])source\s} $line] || [regexp {\$(::)?env\(} $line] || [string match *getenv* $line]} {
            fail $file "line $number depends on a script or the environment: [string range $line 0 100]"
        }
    }
    foreach command {create_clock set_input_delay set_output_delay set_load} {
        if {![regexp -line "^$command " $text]} {
            fail $file "no $command"
        }
    }
    if {[regexp -line {^set_(input|output)_delay +[^0-9-]} $text]} {
        fail $file "a port delay that is not a number"
    }
}

# a timing view of a clocked block: a clock pin, clock-to-output arcs on every output, and a setup or hold
# check (or recovery or removal) on every other input; the constraints may cut one of the two, as on the
# scan inputs in function and the resets, and an input that drives nothing has neither
proc check_liberty {file} {
    global unloaded
    set pins {}
    set pin ""
    set buses {}
    set cells 0
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*cell\s*\(} $line]} {
            incr cells
        } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group pin]} {
            dict set pins $pin {direction "" clock 0 arcs {}}
            if {$group eq "bus"} {
                lappend buses $pin
            }
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
            dict set pins $pin clock 1
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
            set current_related $related
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            if {[info exists current_related]} {
                dict with pins $pin {
                    lappend arcs [list $current_related $type]
                }
                unset current_related
            }
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            unset -nocomplain current_related
        }
    }

    # a bus whose bits stand as pins of their own is judged by them
    foreach bus $buses {
        if {[llength [dict filter $pins key "$bus\\\[*"]]} {
            dict unset pins $bus
        }
    }
    if {$cells != 1} {
        fail $file "$cells cells, not one"
        return
    }
    set clocks [dict keys [dict filter $pins script {name attributes} {dict get $attributes clock}]]
    if {![llength $clocks]} {
        fail $file "no clock pin"
        return
    }
    set outputs 0
    set inputs 0
    set checked {}
    dict for {name attributes} $pins {
        set types {}
        foreach arc [dict get $attributes arcs] {
            lassign $arc related type
            if {$related in $clocks} {
                lappend types $type
            }
        }
        switch [dict get $attributes direction] {
            output {
                incr outputs
                if {"rising_edge" ni $types && "falling_edge" ni $types} {
                    fail $file "output $name has no arc from a clock"
                }
            }
            input {
                if {$name in $clocks} {
                    continue
                }
                incr inputs
                set setup [expr {[llength [lsearch -all -regexp $types {^(setup|recovery)_}]] > 0}]
                set hold [expr {[llength [lsearch -all -regexp $types {^(hold|removal)_}]] > 0}]
                dict incr checked "[lindex {- setup} $setup]/[lindex {- hold} $hold]"
                if {$name in $unloaded} {
                    if {$setup || $hold} {
                        fail $file "input $name is listed as driving nothing but has checks"
                    }
                } elseif {!$setup && !$hold} {
                    fail $file "input $name has no check against a clock"
                }
            }
            default {
                fail $file "pin $name has direction '[dict get $attributes direction]'"
            }
        }
    }
    if {!$outputs || !$inputs} {
        fail $file "$inputs data inputs and $outputs outputs"
    }
    puts "liberty $file: clocks [join $clocks ,], $outputs outputs, $inputs data inputs by checks\
        [join [lsort [lmap {key count} $checked {string cat $key " " $count}]] {, }]"
}

if {$kind ni {present sdc liberty} || ![llength $files]} {
    puts "FAIL usage: tclsh handoff_check.tcl present|sdc|liberty FILE..."
    exit 1
}
foreach file $files {
    if {$kind ne "present" && (![file exists $file] || [file size $file] == 0)} {
        check_present $file
        continue
    }
    check_$kind $file
}
if {$failures} {
    puts "check $kind: [llength $files] files, $failures faults FAIL"
    exit 1
}
puts "check $kind: [llength $files] files PASS"
