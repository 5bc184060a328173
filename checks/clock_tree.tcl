set slew_limit 60.0
set insertion_limit 595.0
set skew_limit 100.0
set worst_count 8

# clock tree pins
# every pin on a net of a clock network, at both levels: the tree's buffers and inverters, the clock gates
# with their outputs, and the register and macro clock pins
set tree_pins {}
foreach net [sta::find_all_clk_nets] {
    foreach term [$net getITerms] {
        lappend tree_pins [sta::db_to_sta_pin $term]
    }
}
if {![llength $tree_pins]} {
    error "no clock network found"
}

# slew at every tree pin
set slews {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "no slew at [get_full_name $pin]"
    }
    lappend slews [list [get_full_name $pin] $slew]
}
set slews [lsort -real -decreasing -index 1 $slews]
puts "== clock slew $mode $role, [llength $slews] pins"
foreach entry [lrange $slews 0 $worst_count-1] {
    puts [format "  %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
set over 0
foreach entry $slews {
    if {[lindex $entry 1] > $slew_limit} {
        incr over
    }
}
puts "  $over pins over the limit"
set worst_slew [lindex $slews 0 1]
if {$over} {
    set verdict FAIL
    lappend failures clock_tree
} else {
    set verdict PASS
}
puts [format "clock_slew_ps %s %s %.1f limit %.0f %s" $mode $role $worst_slew $slew_limit $verdict]

# latency without derates
# the insertion limit is taken on the nominal tree, so every derate is removed before the arrivals are read
unset_timing_derate
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_clock_gate]} continue
    lappend sinks $pin
}
if {![llength $sinks]} {
    error "clk reaches no register"
}

set arrivals {}
foreach pin $sinks {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp -line {^\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        error "arrival of clk not read at [get_full_name $pin]: $text"
    }
    if {[string is double -strict $rise_late]} {
        set arrival $rise_late
    } elseif {[string is double -strict $fall_late]} {
        set arrival $fall_late
    } else {
        error "clk does not reach [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
set count [llength $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set median [lindex $arrivals [expr {$count / 2}] 1]
set spread [expr {$latest - $earliest}]

puts "== clk latency $mode $role without derates, $count register and macro clock pins"
puts [format "  min %.1f  median %.1f  max %.1f" $earliest $median $latest]
puts "  latest"
foreach entry [lrange [lreverse $arrivals] 0 $worst_count-1] {
    puts [format "  %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "  earliest"
foreach entry [lrange $arrivals 0 $worst_count-1] {
    puts [format "  %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}

# the limits hold for the whole slice from its clk pin; a partition alone gets its figures only
if {!$::env(TIMING_CLOCK_LIMITS)} {
    puts [format "insertion_delay_ps %s %s %.1f no limit for a partition alone" $mode $role $latest]
    puts [format "clock_skew_ps %s %s %.1f no limit for a partition alone" $mode $role $spread]
    return
}

if {$role eq "slow"} {
    set verdict [expr {$latest > $insertion_limit ? "FAIL" : "PASS"}]
    puts [format "insertion_delay_ps %s %s %.1f limit %.0f %s" $mode $role $latest $insertion_limit $verdict]
    if {$verdict ne "PASS"} {
        lappend failures clock_tree
    }
} else {
    puts [format "insertion_delay_ps %s %s %.1f limit only at the slow corner" $mode $role $latest]
}
set verdict [expr {$spread > $skew_limit ? "FAIL" : "PASS"}]
puts [format "clock_skew_ps %s %s %.1f limit %.0f %s" $mode $role $spread $skew_limit $verdict]
if {$verdict ne "PASS"} {
    lappend failures clock_tree
}
