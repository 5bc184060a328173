set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc verdict {design text} {
    global failures
    puts "clock_trunk $design $text [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_LIBS CHECK_ODB CLOCK_PORT TRUNK_BOTTOM_LAYER TRUNK_TOP_LAYER TRUNK_LISTING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$failures} {
    verdict unknown "not run"
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_ODB)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$failures} {
    verdict unknown "not run"
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set partition_master [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : ""}]

# trunk layers
foreach side {bottom top} variable {TRUNK_BOTTOM_LAYER TRUNK_TOP_LAYER} {
    set layer [$tech findLayer $::env($variable)]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        fail "$::env($variable) is not a routing layer"
        verdict $design "not run"
    }
    set level($side) [$layer getRoutingLevel]
}
set layers "$::env(TRUNK_BOTTOM_LAYER)-$::env(TRUNK_TOP_LAYER)"

set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on the clock port $::env(CLOCK_PORT)"
    verdict $design "not run"
}

set partition_instances 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        incr partition_instances
    }
}

# the clock network from the port, with the class of every sink
set order {}
set queue [list [$port getNet]]
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lappend order $net
    set leaf($net) 0
    set gates($net) 0
    set partitions($net) 0
    set children($net) {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set inst [$sink getInst]
        set master [$inst getMaster]
        set kind leaf
        if {[$master getType] eq "BLOCK"} {
            if {[$master getName] eq $partition_master} {
                set kind partition
            }
        } else {
            set cell [get_lib_cells -quiet */[$master getName]]
            if {[llength $cell] == 0} {
                fail "no timing view for [$master getName] ([$inst getName]) on the clock network"
                continue
            }
            set cell [lindex $cell 0]
            if {[get_property $cell is_clock_gate]} {
                set kind gate
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind buffer
            }
        }
        switch $kind {
            leaf {
                incr leaf($net)
            }
            partition {
                incr partitions($net)
            }
            default {
                if {$kind eq "gate"} {
                    incr gates($net)
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend children($net) [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

# a net is trunk when it reaches no register or macro and leads to a clock gate or partition pin
set trunk {}
set gates_reached 0
set partitions_reached 0
set below_gates 0
foreach net [lreverse $order] {
    set leads($net) [expr {$gates($net) + $partitions($net) > 0}]
    foreach child $children($net) {
        if {[info exists leads($child)] && $leads($child)} {
            set leads($net) 1
        }
    }
    if {$leaf($net) == 0 && $leads($net)} {
        lappend trunk $net
        incr gates_reached $gates($net)
        incr partitions_reached $partitions($net)
    } elseif {$leaf($net) == 0} {
        incr below_gates
    }
}
set trunk [lreverse $trunk]
puts "clock network: [llength $order] nets from $::env(CLOCK_PORT)"
puts "trunk: [llength $trunk] nets, $gates_reached clock gates and $partitions_reached partition clock pins reached"
puts "nets below the last gate that drive only buffers: $below_gates"
if {[llength $trunk] == 0} {
    fail "no trunk net found from $::env(CLOCK_PORT)"
}
if {$partitions_reached != $partition_instances} {
    fail "$partitions_reached of $partition_instances partition clock pins reached by the trunk"
}

# a piece below the trunk layers counts as pin access only when it lies wholly within 1 um of a pin
# of its net. The router can drop from the trunk layers onto any pin within that distance, so a
# longer piece is routing on the wrong layer.
set reach [expr {round(1.0 * $dbu)}]
set listing [open $::env(TRUNK_LISTING) w]
puts $listing [format "%-40s %-5s %10s %10s %10s %10s %9s %9s %9s" \
    net layer x0 y0 x1 y1 trunk_um access_um off_um]
set shape [odb::dbShape]
set unrouted 0
set off 0
set layer_names {}
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $listing [format "%-40s %-5s %s" [$net getName] - "no routed wire"]
        incr unrouted
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isSegment]} {
            continue
        }
        set layer [$shape getTechLayer]
        set name [$layer getName]
        set routing_level [$layer getRoutingLevel]
        set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
        set kind off
        if {$routing_level >= $level(bottom) && $routing_level <= $level(top)} {
            set kind trunk
        } elseif {$routing_level < $level(bottom)} {
            foreach box $pins {
                if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
                    && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
                    set kind access
                    break
                }
            }
        }
        set column(trunk) -
        set column(access) -
        set column(off) -
        set column($kind) [format %.3f $length]
        puts $listing [format "%-40s %-5s %10.3f %10.3f %10.3f %10.3f %9s %9s %9s" [$net getName] $name \
            [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
            [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}] \
            $column(trunk) $column(access) $column(off)]
        if {![info exists total($name,trunk)]} {
            lappend layer_names $name
            foreach class {trunk access off} {
                set total($name,$class) 0.0
                set count($name,$class) 0
            }
        }
        set total($name,$kind) [expr {$total($name,$kind) + $length}]
        incr count($name,$kind)
        if {$kind eq "off"} {
            incr off
        }
    }
}

# totals by layer
puts $listing ""
puts $listing [format "%-5s %12s %12s %12s %9s" layer trunk_um access_um off_um off_count]
puts [format "%-5s %12s %12s %12s %9s" layer trunk_um access_um off_um off_count]
foreach name [lsort -dictionary $layer_names] {
    set row [format "%-5s %12.1f %12.1f %12.1f %9d" $name $total($name,trunk) $total($name,access) \
        $total($name,off) $count($name,off)]
    puts $listing $row
    puts $row
}
close $listing

if {$unrouted} {
    fail "$unrouted of [llength $trunk] trunk nets have no routed wire, so the layers cannot be checked"
}
if {$off} {
    fail "$off trunk segments lie off $layers outside pin access"
}
verdict $design "layers $layers off_segments $off unrouted_nets $unrouted"
