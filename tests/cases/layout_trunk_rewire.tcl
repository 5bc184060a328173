read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set trunk_layer [$tech findLayer $::env(CASE_TRUNK_LAYER)]
set low_layer [$tech findLayer M2]
set stray_layer [$tech findLayer M3]

# the clock network from the port through buffers, inverters and clock gates
set clock_net [[$block findBTerm clk] getNet]
set nets [list $clock_net]
set seen [dict create]
set index 0
while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend nets $next
            }
        }
    }
}

# each net becomes one straight wire on the trunk layer across its pins
foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {$::env(CASE_KIND) eq "unrouted" && $net eq $clock_net} {
        continue
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [expr {max([tcl::mathfunc::max {*}$xs], $left + $dbu)}]
    set y [lindex $ys 0]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $trunk_layer ROUTED
    $encoder addPoint $left $y
    $encoder addPoint $right $y

    # pin access on the port net, and in the bad case a 20 um run on M3 beside it
    if {$net eq $clock_net} {
        set box [[lindex [$net getITerms] 0] getBBox]
        $encoder newPath $low_layer ROUTED
        $encoder addPoint [$box xCenter] [$box yCenter]
        $encoder addPoint [expr {[$box xCenter] + $dbu * 3 / 10}] [$box yCenter]
        if {$::env(CASE_KIND) eq "stray"} {
            $encoder newPath $stray_layer ROUTED
            $encoder addPoint [expr {[$box xCenter] + 5 * $dbu}] [$box yCenter]
            $encoder addPoint [expr {[$box xCenter] + 5 * $dbu}] [expr {[$box yCenter] + 20 * $dbu}]
        }
    }
    $encoder end
}
puts "case: [llength $nets] clock nets rewired on $::env(CASE_TRUNK_LAYER), $::env(CASE_KIND)"
write_db $::env(CASE_OUT)
