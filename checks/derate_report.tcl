set ocv 0.05
set cell_aging 0.07
set clock_aging 0.04
set macro_margin 0.10
# the derate files carry three decimals, so 1.05 times 1.07 is written as 1.124
set tolerance 0.0006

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
puts "== derates in force $mode $role"
dict for {command cells} $groups {
    set cells [lsort -unique [lsearch -all -inline -not $cells {}]]
    if {[llength $cells]} {
        puts "  $command on [llength $cells] library cells: [lrange $cells 0 3] ..."
    } else {
        puts "  $command"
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

puts "== worst path through a macro $mode $role"
if {$role eq "slow"} {
    set side max
} else {
    set side min
}
report_checks -path_delay $side -through $macro_output -format full_clock_expanded -digits 2

proc arc_delays {arcs} {
    set delays {}
    dict for {kind pins} $arcs {
        lassign $pins from to
        foreach side {max min} {
            set delay [expr {[get_property $to arrival_${side}_rise] - [get_property $from arrival_${side}_rise]}]
            dict set delays $kind $side $delay
        }
    }
    return $delays
}

# derated delay over the nominal one
set derated [arc_delays $arcs]
unset_timing_derate
set nominal [arc_delays $arcs]

# least derates asked for
set aged [string match *_aged $mode]
set expected [dict create \
    data_cell [list [expr {1 + $ocv}] [expr {1 - $ocv}]] \
    clock_cell [list [expr {1 + $ocv}] [expr {1 - $ocv}]] \
    macro [list [expr {1 + $macro_margin}] [expr {1 - $macro_margin}]]]
if {$role eq "slow"} {
    dict for {kind limits} $expected {
        dict set expected $kind [list [expr {[lindex $limits 0] * (1 + $cell_aging)}] [lindex $limits 1]]
    }
} elseif {$aged} {
    dict set expected clock_cell [list [expr {(1 + $ocv) * (1 + $clock_aging)}] [expr {1 - $ocv}]]
}

puts "== derate seen on one arc of each kind $mode $role"
puts [format "  %-10s %-8s %9s %9s %8s %8s  %s" kind side derated nominal ratio limit pins]
set verdict PASS
dict for {kind pins} $arcs {
    lassign [dict get $expected $kind] late_limit early_limit
    foreach side {max min} {
        set ratio [expr {[dict get $derated $kind $side] / [dict get $nominal $kind $side]}]
        if {$side eq "max"} {
            set limit $late_limit
            set met [expr {$ratio >= $limit - $tolerance}]
        } else {
            set limit $early_limit
            set met [expr {$ratio <= $limit + $tolerance}]
        }
        if {!$met} {
            set verdict FAIL
        }
        puts [format "  %-10s %-8s %9.3f %9.3f %8.4f %8.4f  %s %s" $kind [expr {$side eq "max" ? "late" : "early"}] \
            [dict get $derated $kind $side] [dict get $nominal $kind $side] $ratio $limit \
            [join [lmap pin $pins { get_full_name $pin }] " -> "] [expr {$met ? "" : "FAIL"}]]
    }
}
puts "derates_in_force $mode $role $verdict"
if {$verdict ne "PASS"} {
    lappend failures derate_report
}
