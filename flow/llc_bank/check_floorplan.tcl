# openroad -exit flow/llc_bank/check_floorplan.tcl, with CHECK_DEF and the flow's settings in the environment
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# settings of the flow
if {$::env(CORE_UTILIZATION) != 54} {
    fail "starting utilization is $::env(CORE_UTILIZATION)%, not 54%"
}
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
    fail "routing goes up to $::env(MAX_ROUTING_LAYER), not M6"
}
set halo [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
if {$::env(MACRO_ROWS_HALO_X) < 2 || $::env(MACRO_ROWS_HALO_Y) < 2} {
    fail "macro halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um are under 2 um"
}

# macros by master and index
set macros [dict create]
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        regsub -all {\d+x\d+} [$inst getName] {} name
        set numbers [regexp -all -inline {\d+} $name]
        if {[llength $numbers] == 2} {
            set index [expr {4 * [lindex $numbers 0] + [lindex $numbers 1]}]
        } else {
            set index [lindex $numbers end]
        }
        dict set macros [$master getName] $index $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "die %.1f x %.1f um, core %.1f x %.1f um, utilization %.1f%%" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $utilization]
if {$utilization < 54.0 || $utilization > 66.0} {
    fail [format "placed utilization %.1f%% is outside 54%% to 66%%" $utilization]
}
set missing 0
foreach {master count} {fakeram_256x128 16 fakeram7_64x256 3 fakeram7_256x32 4} {
    if {![dict exists $macros $master] || [dict size [dict get $macros $master]] != $count} {
        fail "$count macros of $master expected"
        incr missing
    }
}
if {$missing} {
    puts "floorplan check: $failures failures"
    exit 1
}

# pin edge of a macro: all fakeram pins are on its left edge, so MY moves them to the right
proc pin_edge {inst} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { return [list west [$box xMin]] }
        MY { return [list east [$box xMax]] }
        default { return [list other 0] }
    }
}

# data macros face their channels
set strip_top [expr {[$core yMin] + $::env(LLC_STRIP_DEPTH) * $dbu}]
for {set k 0} {$k < 4} {incr k} {
    set east_edges {}
    set west_edges {}
    foreach g {0 1 2 3} {
        set inst [dict get $macros fakeram_256x128 [expr {4 * $g + $k}]]
        lassign [pin_edge $inst] side x
        switch $side {
            east { lappend east_edges $x }
            west { lappend west_edges $x }
            default { fail "[$inst getName] stands [$inst getOrient], its pins face no channel" }
        }
        if {[[$inst getBBox] yMin] < $strip_top - 1} {
            fail "[$inst getName] reaches into the band-side strip"
        }
    }
    if {[llength $east_edges] != 2 || [llength $west_edges] != 2} {
        fail "channel $k is not faced by two macros from each side"
        continue
    }
    set channel_low [tcl::mathfunc::max {*}$east_edges]
    set channel_high [tcl::mathfunc::min {*}$west_edges]
    set width [um [expr {$channel_high - $channel_low}]]
    if {$width < 25.0 || $width > 45.0} {
        fail [format "channel %d is %.1f um wide" $k $width]
    }
    puts [format "channel %d: %.1f um, from %.1f to %.1f um" $k $width [um $channel_low] [um $channel_high]]
}

# tag and check macros in the strip, facing their columns
# the macro placer lifts a macro by up to one pitch of its M4 pins to put them on tracks, and the tag
# macros stand higher by the set lift
set track_lift [[[$block getTech] findLayer M4] getPitch]
set tag_lift [expr {round($::env(LLC_TAG_LIFT) * [$block getDbUnitsPerMicron])}]
foreach {master lift} [list fakeram7_64x256 $tag_lift fakeram7_256x32 0] {
    dict for {index inst} [dict get $macros $master] {
        set box [$inst getBBox]
        set low [expr {[$core yMin] + $lift}]
        if {[$box yMin] < $low || [$box yMin] >= $low + $track_lift || [$box yMax] > $strip_top} {
            fail "[$inst getName] is not in the band-side strip"
        }
    }
}
set tags [dict get $macros fakeram7_64x256]
lassign [pin_edge [dict get $tags 0]] side0 x0
lassign [pin_edge [dict get $tags 1]] side1 x1
lassign [pin_edge [dict get $tags 2]] side2 x2
if {$side0 ne "east" || $side1 ne "west" || $x1 <= $x0} {
    fail "tag macros 0 and 1 do not face each other across the tag column"
} elseif {$side2 ne "west" || $x2 <= $x1} {
    fail "tag macro 2 does not face the tag column from beside macro 1"
} else {
    puts [format "tag column: %.1f um" [um [expr {$x1 - $x0}]]]
}
set checks [dict get $macros fakeram7_256x32]
foreach pair {{0 1} {2 3}} {
    lassign [pin_edge [dict get $checks [lindex $pair 0]]] side_a xa
    lassign [pin_edge [dict get $checks [lindex $pair 1]]] side_b xb
    if {$side_a ne "east" || $side_b ne "west" || $xb <= $xa} {
        fail "check macros $pair do not face each other"
    }
}

# keep-outs around macros
set keepouts {}
foreach master [dict keys $macros] {
    dict for {index inst} [dict get $macros $master] {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
            [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}] [$inst getName]]
    }
}
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2 name
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            if {[incr intruders] <= 10} {
                fail "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells lie in keep-outs"
}

# pins on the band edge alone, on routing layers up to M6
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        incr pins
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                fail "pin [$bterm getName] is off the south edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
puts "pins on the south edge: $pins"
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# scan chains, traced from each scan_in port through SI pins and the buffers that repair put between them
proc next_in_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [llength $seen] < 4096} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend seen $net
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return [list port [$port getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch $seen [$out getNet]] < 0} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return [list none {}]
}

set scan_flops 0
foreach inst $cells {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
        lassign [next_in_chain $net] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind ne "flop"} {
            break
        }
        incr length
        if {$length > $scan_flops} {
            fail "scan chain $chain loops"
            break
        }
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "scan chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
    }
    if {$length < $::env(SCAN_CHAIN_MIN) || $length > $::env(SCAN_CHAIN_MAX)} {
        fail "scan chain $chain holds $length flops, outside $::env(SCAN_CHAIN_MIN) to $::env(SCAN_CHAIN_MAX)"
    }
    lappend lengths $length
    incr chained $length
}
puts "scan chains: [llength $lengths], lengths [lsort -integer -unique $lengths], $chained of $scan_flops scan flops"
if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] scan flops are in no chain"
}

puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
