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

set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_clock_gate]} continue
    lappend sinks $pin
}
if {![llength $sinks]} {
    error "clk reaches no register"
}

# early and late arrival of the rising edge of clk at each pin
proc clock_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp -line {^\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
            error "arrival of clk not read at [get_full_name $pin]: $text"
        }
        if {[string is double -strict $rise_late]} {
            lappend arrivals [list [get_full_name $pin] $rise_early $rise_late]
        } elseif {[string is double -strict $fall_late]} {
            lappend arrivals [list [get_full_name $pin] $fall_early $fall_late]
        } else {
            error "clk does not reach [get_full_name $pin]"
        }
    }
    return $arrivals
}

# top against bank arrival
# flat only, registers without the macros
set blocks {}
if {[info exists ::env(TIMING_BLOCK_INSTANCES)]} {
    set blocks $::env(TIMING_BLOCK_INSTANCES)
}
set registers {}
foreach pin $sinks {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
        dict set registers [get_full_name $pin] 1
    }
}

proc top_minus_bank {arrivals index blocks registers} {
    set top {}
    set bank {}
    foreach entry $arrivals {
        set name [lindex $entry 0]
        if {![dict exists $registers $name]} continue
        set inside 0
        foreach block $blocks {
            if {[string match $block/* $name]} {
                set inside 1
                break
            }
        }
        if {$inside} {
            lappend bank [lindex $entry $index]
        } else {
            lappend top [lindex $entry $index]
        }
    }
    if {![llength $top] || ![llength $bank]} {
        error "top registers [llength $top], bank registers [llength $bank]: no difference to take"
    }
    set bank_mean [expr {[tcl::mathop::+ {*}$bank] / [llength $bank]}]
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    return [list [expr {$top_mean - $bank_mean}] [expr {[tcl::mathfunc::min {*}$top] - $bank_mean}] \
        [expr {[tcl::mathfunc::max {*}$top] - $bank_mean}] [llength $top] [llength $bank] $top_mean $bank_mean]
}

set level_figures {}
if {[llength $blocks]} {
    set derated [clock_arrivals $sinks]
    dict set level_figures late_derated [top_minus_bank $derated 2 $blocks $registers]
    dict set level_figures early_derated [top_minus_bank $derated 1 $blocks $registers]
}

# latency without derates
# the insertion limit is taken on the nominal tree, so every derate is removed before the arrivals are read
unset_timing_derate
set nominal [clock_arrivals $sinks]
if {[llength $blocks]} {
    dict set level_figures late_nominal [top_minus_bank $nominal 2 $blocks $registers]
    dict set level_figures early_nominal [top_minus_bank $nominal 1 $blocks $registers]
    lassign [dict get $level_figures late_nominal] - - - top_count bank_count
    puts "== clk arrival at the top's registers less the banks' mean $mode $role, $top_count top and $bank_count bank registers"
    puts [format "  %-14s %9s %9s %9s %9s %9s" arrival "top mean" "bank mean" difference "top least" "top most"]
    dict for {name figures} $level_figures {
        lassign $figures difference least most - - top_mean bank_mean
        puts [format "  %-14s %9.1f %9.1f %9.1f %9.1f %9.1f" $name $top_mean $bank_mean $difference $least $most]
    }
    dict for {name figures} $level_figures {
        lassign $figures difference least most
        puts [format "top_minus_bank_arrival_ps %s %s %s mean %.1f range %.1f to %.1f, a figure with no limit" \
            $mode $role $name $difference $least $most]
    }
}

set arrivals [lmap entry $nominal { list [lindex $entry 0] [lindex $entry 2] }]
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
