read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set trunk_layer [$tech findLayer $::env(CASE_TRUNK_LAYER)]
set low_layer [$tech findLayer M2]
set stray_layer [$tech findLayer M3]
set moved_layer [$tech findLayer M4]

# the clock network from the port through buffers, inverters and clock gates
set clock_port [expr {[info exists ::env(CASE_CLOCK)] ? $::env(CASE_CLOCK) : "clk"}]
set clock_net [[$block findBTerm $clock_port] getNet]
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

# mixed: the clock pin of a register joins the first net that drives a clock gate, and that net's
# wire is moved to M4
set moved_net ""
if {$::env(CASE_KIND) eq "mixed"} {
    foreach net $nets {
        foreach sink [$net getITerms] {
            if {[string match ICG* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
                set moved_net $net
                break
            }
        }
        if {$moved_net ne ""} {
            break
        }
    }
    set register ""
    foreach net $nets {
        foreach sink [$net getITerms] {
            if {$net ne $moved_net && [[$sink getMTerm] getSigType] eq "CLOCK"
                && [regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
                set register $sink
                break
            }
        }
        if {$register ne ""} {
            break
        }
    }
    if {$moved_net eq "" || $register eq ""} {
        error "no clock net with a clock gate or no register found"
    }
    $register disconnect
    $register connect $moved_net
    puts "case net: [$moved_net getName]"
    puts "case register: [[$register getInst] getName]"
}

# detached and hidden: the last clock gate in walk order whose output drives no further gate loses
# its clock pin, or gets it through an AND gate that the check does not follow
if {$::env(CASE_KIND) in {detached hidden}} {
    set gate ""
    foreach net $nets {
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![string match ICG* [[$inst getMaster] getName]] || [[$sink getMTerm] getName] ne "CLK"} {
                continue
            }
            set nested 0
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                foreach below [$output getITerms] {
                    if {[$below isInputSignal] && [string match ICG* [[[$below getInst] getMaster] getName]]} {
                        set nested 1
                    }
                }
            }
            if {!$nested} {
                set gate $inst
            }
        }
    }
    if {$gate eq ""} {
        error "no clock gate without gates below it"
    }
    set clock_pin [$gate findITerm CLK]
    set gate_net [$clock_pin getNet]
    $clock_pin disconnect
    if {$::env(CASE_KIND) eq "hidden"} {
        set and [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] case_clock_and]
        $and setLocation {*}[$gate getLocation]
        $and setPlacementStatus PLACED
        [$and findITerm A] connect $gate_net
        [$and findITerm B] connect $gate_net
        set and_net [odb::dbNet_create $block case_clock_and_out]
        [$and findITerm Y] connect $and_net
        $clock_pin connect $and_net
    }
    puts "case gate: [$gate getName]"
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
    set layer $trunk_layer
    if {$net eq $moved_net} {
        set layer $moved_layer
        set right [expr {max($right, $left + 20 * $dbu)}]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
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
puts "case: [llength $nets] nets of $clock_port rewired on $::env(CASE_TRUNK_LAYER), $::env(CASE_KIND)"
write_db $::env(CASE_OUT)
