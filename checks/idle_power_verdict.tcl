lassign $argv out_dir clock_ns
set limit_pct 15.0
set annotated_min_pct 95.0
set failures {}

proc read_lines {path} {
    if {![file isfile $path]} {
        puts "FAIL missing $path"
        exit 1
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# windows and the runs that dumped them
# the simulator stops at the last event before its time limit, so a dump ends within one clock period of it
set windows {}
foreach line [read_lines [file join $out_dir windows.txt]] {
    lassign $line window start_ns end_ns start_ps end_ps
    dict set windows $window [list $start_ns $end_ns]
    lassign [read_lines [file join $out_dir $window.status]] stop ending
    if {![regexp {^timeout (\d+)$} $ending -> stopped_ps]
            || $stopped_ps > $end_ps || $end_ps - $stopped_ps > round($clock_ns * 1000)} {
        lappend failures "the $window run did not reach the end of its window ($ending)"
    }
}
if {[lsort [dict keys $windows]] ne {idle load}} {
    puts "FAIL windows.txt does not give the load and the idle window"
    exit 1
}

# power of each instance in each window: the bank's netlist and database serve four instances
set expected {llc_bank 4 llc_slice 1}
set annotated 0
set pins 0
foreach path [lsort [glob -nocomplain -directory $out_dir power_*.txt]] {
    set line [lindex [read_lines $path] 0]
    if {[llength $line] != 10} {
        puts "FAIL unknown line in $path: $line"
        exit 1
    }
    lassign $line window level scope parasitics internal switching leakage macros scope_annotated scope_pins
    dict lappend scopes $window,$level $scope
    foreach kind {internal switching leakage macros} {
        set key $window,$level,$kind
        if {![info exists sum($key)]} {
            set sum($key) 0.0
        }
        set sum($key) [expr {$sum($key) + [set $kind]}]
    }
    incr annotated $scope_annotated
    incr pins $scope_pins
    if {$scope_pins == 0 || 100.0 * $scope_annotated / $scope_pins < $annotated_min_pct} {
        lappend failures "$window activity reaches $scope_annotated of $scope_pins pins in $scope"
    }
    if {$parasitics ne "extracted"} {
        lappend failures "the wires of $level were $parasitics, not extracted ($window, $scope)"
    }
}
foreach window {load idle} {
    foreach {level instances} $expected {
        if {![info exists scopes] || ![dict exists $scopes $window,$level]
                || [llength [lsort -unique [dict get $scopes $window,$level]]] != $instances} {
            puts "FAIL no $window power of all $instances instances of $level"
            exit 1
        }
    }
}

# standard-cell power of each window
puts [format "%-6s %-10s %10s %10s %10s %10s %10s" window level internal switching leakage cells macros]
foreach window {load idle} {
    set total($window) 0.0
    set excluded 0.0
    foreach {level instances} $expected {
        set cells [expr {$sum($window,$level,internal) + $sum($window,$level,switching) + $sum($window,$level,leakage)}]
        set total($window) [expr {$total($window) + $cells}]
        set excluded [expr {$excluded + $sum($window,$level,macros)}]
        puts [format "%-6s %-10s %10.3f %10.3f %10.3f %10.3f %10.3f" $window $level \
            $sum($window,$level,internal) $sum($window,$level,switching) $sum($window,$level,leakage) \
            $cells $sum($window,$level,macros)]
    }
    lassign [dict get $windows $window] start_ns end_ns
    puts [format "%s_power_mw %.3f (%s to %s ns, macros' own %.3f mW left out)" $window $total($window) \
        $start_ns $end_ns $excluded]
}

set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "annotated_pins_pct %.1f limit %.0f %s" $annotated_pct $annotated_min_pct \
    [expr {$annotated_pct >= $annotated_min_pct ? "PASS" : "FAIL"}]]
if {$total(load) <= 0.0} {
    puts "FAIL no load power"
    exit 1
}
set idle_pct [expr {100.0 * $total(idle) / $total(load)}]
foreach failure $failures {
    puts "FAIL $failure"
}
set verdict [expr {$idle_pct <= $limit_pct && [llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "idle_power_pct %.2f limit %.0f %s" $idle_pct $limit_pct $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
