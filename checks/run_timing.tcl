set check_dir [file dirname [info script]]
set failures {}

# clock_tree removes the derates once it has read them, so it runs last
set order {flat_timing derate_report clock_tree}
set checks {}
foreach check $::env(TIMING_CHECKS) {
    if {$check ni $order} {
        puts "FAIL $check: no such timing check"
        exit 1
    }
}
foreach check $order {
    if {$check in $::env(TIMING_CHECKS)} {
        lappend checks $check
    }
}

if {[catch {source [file join $check_dir load_timing.tcl]} message]} {
    puts "FAIL load: $message"
    foreach check $checks {
        puts "FAIL $check: the design could not be loaded"
    }
    exit 1
}

foreach check $checks {
    if {[catch {source [file join $check_dir $check.tcl]} message]} {
        puts "FAIL $check: $message"
        lappend failures $check
    }
}

if {[llength $failures]} {
    puts "timing checks failed: [lsort -unique $failures]"
    exit 1
}
puts "timing checks passed: $checks"
