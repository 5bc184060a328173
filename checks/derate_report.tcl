set ocv 0.05
set cell_aging 0.07
set clock_aging 0.04
set macro_margin 0.10
# The derate files carry three decimals, and the path reports three decimals of a picosecond. Both the
# derated delay and the delay without derates are rounded, so the factor read from them is off by up to
# the rounding over the least delay without derates that it may stand for, times one plus the factor.
# On a net of 0.554 ps in run top_route_11, 0.525 over 0.554 read 0.948 against 0.950, which a bound of
# one rounding alone did not allow.
set tolerance 0.0006
set rounding 0.0005
set least_delay 0.5

set report_file [file join $::env(TIMING_REPORT_DIR) derates_${mode}_${role}.rpt]
set report [open $report_file w]
puts $report "design $::env(TIMING_TOP) mode $mode role $role"
puts $report "derates read from $::env(LLC_DERATE_DIR)"
if {[llength $view_instances]} {
    puts $report "partitions timed from their views: [join [lmap cell $view_instances { get_full_name $cell }]]"
    puts $report "the design's derates scale each arc of a view whole, and the partition's own clock-cell and macro"
    puts $report "derates inside it are not seen, so the figures through a view are estimates"
}

# derates as the timer holds them
# the constraints are written back out, so the listing shows what was read and not what the files say
set written [file join $::env(TIMING_REPORT_DIR) constraints_${mode}_${role}.sdc]
write_sdc -digits 4 $written
set channel [open $written]
set groups {}
foreach line [split [read $channel] \n] {
    if {![string match "set_timing_derate *" $line]} continue
    if {[regexp {^(.*) \[get_lib_cells \{([^\}]+)\}\]$} $line -> command lib_cell]} {
        dict lappend groups $command [lindex [split $lib_cell /] end]
    } else {
        dict lappend groups $line {}
    }
}
close $channel
if {![dict size $groups]} {
    error "no set_timing_derate in $written"
}
puts $report "\n== derates in force, as written back by the timer"
dict for {command cells} $groups {
    set cells [lsort -unique [lsearch -all -inline -not $cells {}]]
    if {[llength $cells]} {
        puts $report "  $command on [llength $cells] library cells: [join $cells]"
    } else {
        puts $report "  $command"
    }
}

# expected factors
# they are taken from the derate folder that the derate script wrote, which a bad input replaces only in
# the constraints, so a derate that is lost or changed on the way into the timer fails the check
set reference_dir $::env(LLC_DERATE_DIR)
if {[info exists ::env(TIMING_DERATE_REFERENCE)] && $::env(TIMING_DERATE_REFERENCE) ne ""} {
    set reference_dir $::env(TIMING_DERATE_REFERENCE)
}
set reference_file [file join $reference_dir ${mode}_${role}.tcl]

proc record_derate {args} {
    set entry [dict create side "" path both kinds {} objects {}]
    set words {}
    foreach word $args {
        switch -- $word {
            -early { dict set entry side early }
            -late { dict set entry side late }
            -clock { dict set entry path clock }
            -data { dict set entry path data }
            -cell_delay - -net_delay - -cell_check { dict lappend entry kinds [string range $word 1 end] }
            -rise - -fall { error "rise or fall derates are not read by this check" }
            default { lappend words $word }
        }
    }
    lassign $words value objects
    if {[dict get $entry side] eq "" || ![string is double -strict $value]} {
        error "set_timing_derate $args not understood"
    }
    dict set entry value $value
    dict set entry objects $objects
    if {![llength [dict get $entry kinds]]} {
        dict set entry kinds [expr {[llength $objects] ? "cell_delay" : "cell_delay net_delay"}]
    }
    lappend ::derate_entries $entry
}

proc lib_cell_patterns {args} {
    return [concat {*}[lsearch -all -inline -not -glob $args -*]]
}

# the file runs in a safe interpreter, where the two timer commands only record their arguments
proc read_derate_file {path} {
    if {![file readable $path]} {
        error "no derate file $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set ::derate_entries {}
    set reader [interp create -safe]
    interp alias $reader set_timing_derate {} record_derate
    interp alias $reader get_lib_cells {} lib_cell_patterns
    set failed [catch {$reader eval $text} message]
    interp delete $reader
    if {$failed} {
        error "$path not read: $message"
    }
    if {![llength $::derate_entries]} {
        error "no set_timing_derate in $path"
    }
    return $::derate_entries
}

# a library cell's own factor wins over the design's, and the last line wins among equals
proc expected_derate {lib_cell path kind side} {
    set design 1.0
    set cell ""
    foreach entry $::reference_derates {
        if {[dict get $entry side] ne $side} continue
        if {$kind ni [dict get $entry kinds]} continue
        if {[dict get $entry path] ni [list both $path]} continue
        set patterns [dict get $entry objects]
        if {![llength $patterns]} {
            set design [dict get $entry value]
            continue
        }
        foreach pattern $patterns {
            if {$lib_cell ne "" && [string match $pattern $lib_cell]} {
                set cell [dict get $entry value]
                break
            }
        }
    }
    return [expr {$cell ne "" ? $cell : $design}]
}

set reference_derates [read_derate_file $reference_file]
puts $report "expected factors read from $reference_file"

# nominal delay of one arc
# the graph keeps the delays without derates, as the delay calculation gave them; a cell with conditional
# arcs has several between the same pins and edges, and the path takes the latest or the earliest of them
proc nominal_delay {from to from_edge to_edge side} {
    set index [expr {$side eq "late" ? 1 : 0}]
    set delays {}
    foreach edge [get_timing_edges -from $from -to $to] {
        foreach arc [$edge timing_arcs] {
            if {[$arc from_edge_name] eq $from_edge && [$arc to_edge_name] eq $to_edge} {
                lappend delays [expr {[lindex [$edge arc_delays $arc] $index] * 1e12}]
            }
        }
    }
    if {![llength $delays]} {
        return ""
    }
    if {$side eq "late"} {
        return [tcl::mathfunc::max {*}$delays]
    }
    return [tcl::mathfunc::min {*}$delays]
}

proc timing_pin {name cell} {
    if {$cell in {in out inout}} {
        return [sta::get_port_pin [get_ports $name]]
    }
    return [get_pins $name]
}

proc lib_cell_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    set lib_cell [get_property $cell liberty_cell]
    return [expr {$lib_cell in {"" NULL} ? "" : [get_full_name $lib_cell]}]
}

# derate on every arc of the reported paths
# each delay of the path report is divided by the same arc's nominal delay; the launch side is late and the
# capture side early on a setup path, and the other way round on a hold path
proc path_derates {text check} {
    set sides [expr {$check eq "setup" ? {late early} : {early late}}]
    set side [lindex $sides 0]
    set previous ""
    set rows {}
    set checked 0
    set differing 0
    set edge_names {^ rise v fall}
    foreach line [split $text \n] {
        if {[string match "Startpoint:*" $line]} {
            set side [lindex $sides 0]
            set previous ""
            lappend rows "  [string trim $line]"
            continue
        }
        if {[string match "Endpoint:*" $line]} {
            lappend rows "  [string trim $line]"
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            set side [lindex $sides 1]
            set previous ""
            continue
        }
        if {![regexp {^\s*(?:-?[0-9.]+\s+)*(-?[0-9.]+)\s+-?[0-9.]+\s+([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$} \
                $line -> delay edge name cell]} {
            set previous ""
            continue
        }
        set pin [timing_pin $name $cell]
        set instance [expr {$cell in {in out inout} ? "" : [string range $name 0 [string last / $name]-1]}]
        if {$previous eq ""} {
            set previous [list $pin $edge $instance]
            continue
        }
        lassign $previous from from_edge from_instance
        set previous [list $pin $edge $instance]
        set path [expr {[sta::is_clock $from] ? "clock" : "data"}]
        if {$instance ne "" && $instance eq $from_instance} {
            set kind cell_delay
            set lib_cell [lib_cell_of $pin]
        } else {
            set kind net_delay
            set lib_cell ""
        }
        set expected [expected_derate $lib_cell $path $kind $side]
        # the wire from an input port carries the port's driving cell, which the graph keeps apart
        if {$kind eq "net_delay" && $from_instance eq "" && [get_property $from direction] eq "input"} {
            lappend rows [format "  %-5s %-5s %-10s %9.3f %9s %7s %7.3f  port    %s" \
                $side $path $kind $delay - - $expected $name]
            continue
        }
        set nominal [nominal_delay $from $pin [dict get $edge_names $from_edge] [dict get $edge_names $edge] $side]
        if {$nominal eq ""} {
            lappend rows [format "  %-5s %-5s %-10s %9.3f %9s %7s %7.3f  no arc  %s" \
                $side $path $kind $delay - - $expected $name]
            incr differing
            continue
        }
        if {$nominal < $::least_delay} {
            lappend rows [format "  %-5s %-5s %-10s %9.3f %9.3f %7s %7.3f  short   %s" \
                $side $path $kind $delay $nominal - $expected $name]
            continue
        }
        set factor [expr {$delay / $nominal}]
        incr checked
        if {abs($factor - $expected) > $::tolerance + $::rounding * (1.0 + $expected) / ($nominal - $::rounding)} {
            set mark differs
            incr differing
        } else {
            set mark ok
        }
        lappend rows [format "  %-5s %-5s %-10s %9.3f %9.3f %7.3f %7.3f  %-7s %s" \
            $side $path $kind $delay $nominal $factor $expected $mark $name]
    }
    return [list $rows $checked $differing]
}

proc report_path_derates {title check args} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable text {
        report_checks -path_delay $side {*}$args -format full_clock_expanded -fields {input_pin slew cap} \
            -digits 3 -no_line_splits
    }
    puts $::report "\n== $title"
    puts $::report $text
    lassign [path_derates $text $check] rows checked differing
    puts $::report "derate on each arc of the paths above: the delay as reported over the delay without derates"
    puts $::report [format "  %-5s %-5s %-10s %9s %9s %7s %7s  %-7s %s" \
        side path kind derated nominal factor expected "" pin]
    puts $::report [join $rows \n]
    puts $::report "$checked arcs checked, $differing differ from the derate files"
    puts [format "  %-42s %4d arcs checked, %d differ" $title $checked $differing]
    if {!$checked || $differing} {
        set ::verdict FAIL
    }
}

# one instance of each kind
# the first buffers by name off and on the clock network, and the first macro
set arcs {}
foreach cell [sta::sort_by_full_name [get_cells -hierarchical * -filter "is_buffer == 1"]] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {![string is double -strict [get_property $output arrival_max_rise]]} continue
    set kind [expr {[sta::is_clock $output] ? "clock_cell" : "data_cell"}]
    if {![dict exists $arcs $kind]} {
        dict set arcs $kind [list $input $output]
    }
    if {[dict size $arcs] == 2} break
}
if {[dict size $arcs] != 2} {
    error "no buffer found for each of data and clock: [dict keys $arcs]"
}
set macro [lindex [sta::sort_by_full_name [get_cells -hierarchical * -filter "ref_name =~ fakeram*"]] 0]
if {$macro eq ""} {
    error "no macro found"
}
set macro_clock [get_pins -of_objects $macro -filter "name == clk"]
set macro_output [lindex [sta::sort_by_full_name [get_pins -of_objects $macro -filter "direction == output"]] 0]
dict set arcs macro [list $macro_clock $macro_output]

# least derates that the specification asks for
set late_floor [expr {1 + $ocv}]
if {$role eq "slow"} {
    set late_floor [expr {$late_floor * (1 + $cell_aging)}]
}
set early_floor [expr {1 - $ocv}]
set floors [dict create data_cell [list $late_floor $early_floor] clock_cell [list $late_floor $early_floor]]
if {$role eq "fast" && [string match *_aged $mode]} {
    dict set floors clock_cell [list [expr {(1 + $ocv) * (1 + $clock_aging)}] $early_floor]
}
# the macro margin on the typical views is the least a macro carries
dict set floors macro [list [expr {max($late_floor, 1 + $macro_margin)}] [expr {min($early_floor, 1 - $macro_margin)}]]

set verdict PASS
set table {}
lappend table [format "  %-10s %-5s %9s %9s %7s %8s %7s  %s" kind side derated nominal factor expected least pins]
dict for {kind pins} $arcs {
    lassign $pins from to
    lassign [dict get $floors $kind] late_least early_least
    set path [expr {[sta::is_clock $from] ? "clock" : "data"}]
    set lib_cell [lib_cell_of $to]
    foreach side {late early} {
        set minmax [expr {$side eq "late" ? "max" : "min"}]
        set derated [expr {[get_property $to arrival_${minmax}_rise] - [get_property $from arrival_${minmax}_rise]}]
        set nominal [nominal_delay $from $to rise rise $side]
        if {$nominal eq "" || $nominal <= 0} {
            error "no nominal delay from [get_full_name $from] to [get_full_name $to]"
        }
        set factor [expr {$derated / $nominal}]
        set expected [expected_derate $lib_cell $path cell_delay $side]
        set least [expr {$side eq "late" ? $late_least : $early_least}]
        set in_force [expr {abs($factor - $expected) <= $tolerance}]
        set enough [expr {$side eq "late" ? $expected >= $least - $tolerance : $expected <= $least + $tolerance}]
        set mark ""
        if {!$in_force} {
            set mark "FAIL not in force"
            set verdict FAIL
        } elseif {!$enough} {
            set mark "FAIL below the least derate"
            set verdict FAIL
        }
        lappend table [format "  %-10s %-5s %9.3f %9.3f %7.4f %8.4f %7.4f  %s %s" $kind $side $derated $nominal \
            $factor $expected $least [join [lmap pin $pins { get_full_name $pin }] " -> "] $mark]
    }
}
puts "== derate seen on one arc of each kind $mode $role"
puts [join $table \n]
puts $report "\n== derate seen on one arc of each kind"
puts $report [join $table \n]

# worst paths with the derate of every arc
puts "== derate on the worst paths $mode $role"
report_path_derates "worst setup path of each group" setup
report_path_derates "worst hold path of each group" hold
report_path_derates "worst late path through a macro" setup -through $macro_output
report_path_derates "worst early path through a macro" hold -through $macro_output
if {[llength $view_instances]} {
    set view_outputs [get_pins -of_objects $view_instances -filter "direction == output"]
    report_path_derates "worst late path out of a partition view" setup -through $view_outputs
    report_path_derates "worst early path out of a partition view" hold -through $view_outputs
}

puts $report "\nderates_in_force $mode $role $verdict"
close $report
puts "derate report written to $report_file"
puts "derates_in_force $mode $role $verdict"
if {$verdict ne "PASS"} {
    lappend failures derate_report
}
