# setup and hold at each corner
set verdict PASS
foreach {kind side} {setup max hold min} {
    puts "== $kind $mode $role"
    report_worst_slack -$side -digits 1
    report_tns -$side -digits 1

    puts "== worst endpoints $kind $mode $role"
    report_checks -path_delay $side -group_path_count 8 -format end -digits 1

    puts "== worst paths $kind $mode $role"
    report_checks -path_delay $side -group_path_count 2 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1

    # verdicts
    # a session without a single timed path of this kind reports an infinite slack, which is no pass
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    if {$wns > 1e6} {
        puts "FAIL ${kind}_wns_ps: no $kind path is timed"
        set verdict FAIL
        continue
    }
    set wns_verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
    set tns_verdict [expr {$tns < 0 ? "FAIL" : "PASS"}]
    puts [format "%s_wns_ps %s %s %.1f limit 0 %s" $kind $mode $role $wns $wns_verdict]
    puts [format "%s_tns_ps %s %s %.1f endpoints %d limit 0 %s" $kind $mode $role $tns $violations $tns_verdict]
    if {$wns_verdict ne "PASS" || $tns_verdict ne "PASS"} {
        set verdict FAIL
    }
}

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
