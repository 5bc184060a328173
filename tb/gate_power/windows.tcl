lassign $argv log_path clock_ns out_path

set channel [open $log_path]
set text [read $channel]
close $channel

if {![regexp -line {^run workload seed \d+ clk ([0-9.]+) ns$} $text -> run_clock_ns]} {
    puts "FAIL $log_path is not a log of the workload run"
    exit 1
}
if {abs($run_clock_ns - $clock_ns) > 1e-6} {
    puts "FAIL the workload ran at $run_clock_ns ns, not at the constraints' $clock_ns ns"
    exit 1
}
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    puts "FAIL the workload did not pass"
    exit 1
}

# both windows, each bound printed exactly once
set windows {}
foreach window {load idle} {
    set bounds {}
    foreach bound {start end} {
        set found [regexp -all -inline -line "^FIGURE ${window}_${bound}_ns (\\S+)$" $text]
        if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} {
            puts "FAIL the log gives no single FIGURE ${window}_${bound}_ns"
            exit 1
        }
        lappend bounds [lindex $found 1]
    }
    lassign $bounds start_ns end_ns
    if {$end_ns - $start_ns < 100 * $clock_ns} {
        puts "FAIL the $window window from $start_ns to $end_ns ns is under 100 cycles"
        exit 1
    }
    append windows [format "%s %s %s %d %d\n" $window $start_ns $end_ns \
        [expr {round($start_ns * 1000)}] [expr {round($end_ns * 1000)}]]
}

set channel [open $out_path w]
puts -nonewline $channel $windows
close $channel
puts -nonewline $windows
