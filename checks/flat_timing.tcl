# setup at the slow corner, hold at the fast one
if {$role eq "slow"} {
    set side max
    set kind setup
} else {
    set side min
    set kind hold
}

puts "== $kind $mode $role"
report_worst_slack -$side -digits 1
report_tns -$side -digits 1

puts "== worst endpoints $kind $mode $role"
report_checks -path_delay $side -group_path_count 8 -format end -digits 1

puts "== worst paths $kind $mode $role"
report_checks -path_delay $side -group_path_count 2 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1

# verdict
set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set violations [sta::endpoint_violation_count $side]
puts [format "%s_tns_ps %s %s %.1f endpoints %d" $kind $mode $role $tns $violations]

if {$wns < 0} {
    set verdict FAIL
} else {
    set verdict PASS
}
puts [format "%s_wns_ps %s %s %.1f limit 0 %s" $kind $mode $role $wns $verdict]

# wires estimated or extracted over faults can show slack that the routed layout does not have
dict for {level origin} $parasitics {
    if {$origin ne "extracted"} {
        puts "parasitics $level $origin FAIL"
        set verdict FAIL
    }
}
if {$verdict ne "PASS"} {
    lappend failures flat_timing
}
