set failures 0
set totals_file ""

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc verdict {design text} {
    global failures totals_file
    set line "clock_trunk $design $text [expr {$failures ? "FAIL" : "PASS"}]"
    if {$totals_file ne ""} {
        set totals [open $totals_file a]
        puts $totals $line
        close $totals
    }
    puts $line
    exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_LIBS CHECK_ODB CLOCK_PORT TRUNK_BOTTOM_LAYER TRUNK_TOP_LAYER TRUNK_LISTING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[info exists ::env(TRUNK_TOTALS)]} {
    set totals_file $::env(TRUNK_TOTALS)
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

# CLOCK_PORT lists every clock port of the level; the first one clocks the partitions
set clock_ports $::env(CLOCK_PORT)
set partition_clock [lindex $clock_ports 0]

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

foreach name $clock_ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net on the clock port $name"
        verdict $design "not run"
    }
    set root($name) [$port getNet]
}

# the role of a master on the clock network: partition, gate, buffer or leaf
proc master_kind {master} {
    global kind_of partition_master
    set name [$master getName]
    if {[info exists kind_of($name)]} {
        return $kind_of($name)
    }
    set kind leaf
    if {[$master getType] eq "BLOCK"} {
        if {$name eq $partition_master} {
            set kind partition
        }
    } else {
        set cell [get_lib_cells -quiet */$name]
        if {[llength $cell] == 0} {
            set kind unknown
        } else {
            set cell [lindex $cell 0]
            if {[get_property $cell is_clock_gate]} {
                set kind gate
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set kind buffer
            }
        }
    }
    set kind_of($name) $kind
    return $kind
}

# walk from a clock port through buffers, inverters and the clock pins of clock gates
proc clock_walk {start} {
    global leaf gates partitions children gate_reached partition_clock
    set order {}
    set queue [list $start]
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
            set kind [master_kind $master]
            set clock_pin [expr {[[$sink getMTerm] getSigType] eq "CLOCK"}]
            if {$kind eq "unknown"} {
                fail "no timing view for [$master getName] ([$inst getName]) on the clock network"
                continue
            }
            if {$kind eq "partition" && [[$sink getMTerm] getName] eq $partition_clock} {
                incr partitions($net)
            } elseif {$kind eq "gate" && $clock_pin || $kind eq "buffer"} {
                if {$kind eq "gate"} {
                    incr gates($net)
                    set gate_reached([$inst getName]) [$net getName]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend children($net) [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr leaf($net)
            }
        }
    }
    return $order
}

# the networks of every clock port, each net once
set order {}
foreach name $clock_ports {
    foreach net [clock_walk $root($name)] {
        if {[lsearch -exact $order $net] < 0} {
            lappend order $net
        }
    }
}

# every clock gate of the level must be reached from one of the clock ports
set partition_instances 0
set gates_expected 0
set gates_reached 0
set gates_missing {}
foreach inst [$block getInsts] {
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "partition"} {
        incr partition_instances
    } elseif {$kind eq "gate"} {
        set name [$inst getName]
        incr gates_expected
        if {[info exists gate_reached($name)]} {
            incr gates_reached
        } else {
            lappend gates_missing $inst
        }
    }
}

# a net is trunk when it leads, through buffers and gates, to a clock gate or a partition clock pin,
# whatever else it drives. The pass repeats because a net reached twice may come before its driver.
foreach net $order {
    set leads($net) [expr {$gates($net) + $partitions($net) > 0}]
}
set changed 1
while {$changed} {
    set changed 0
    foreach net [lreverse $order] {
        if {$leads($net)} {
            continue
        }
        foreach child $children($net) {
            if {[info exists leads($child)] && $leads($child)} {
                set leads($net) 1
                set changed 1
                break
            }
        }
    }
}
set trunk {}
set partitions_reached 0
set mixed 0
foreach net $order {
    if {$leads($net)} {
        lappend trunk $net
        incr partitions_reached $partitions($net)
        if {$leaf($net)} {
            incr mixed
        }
    }
}
puts "clock network: [llength $order] nets from $clock_ports"
puts "trunk: [llength $trunk] nets, $mixed of them also drive registers or other leaves"
puts "nets below the trunk: [expr {[llength $order] - [llength $trunk]}]"
puts "clock gates: $gates_reached reached of $gates_expected from $clock_ports"
puts "partition clock pins: $partitions_reached reached of $partition_instances"
if {[llength $trunk] == 0} {
    fail "no trunk net found from $clock_ports"
}
if {$partitions_reached != $partition_instances} {
    fail "$partitions_reached of $partition_instances partition clock pins reached by the trunk"
}
foreach inst $gates_missing {
    set where "no clock pin"
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            set where [expr {[$pin getNet] eq "NULL" ? "clock pin on no net" : "clock pin on [[$pin getNet] getName]"}]
        }
    }
    puts "clock gate not reached: [$inst getName] ([[$inst getMaster] getName], $where)"
}
if {$gates_reached < $gates_expected} {
    fail "$gates_reached of $gates_expected clock gates of the level reached by the trunk"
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
    set rows {}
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
        lappend rows [list $routing_level [$shape xMin] [$shape yMin] \
            [format "%-40s %-5s %10.3f %10.3f %10.3f %10.3f %9s %9s %9s" [$net getName] $name \
                [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
                [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}] \
                $column(trunk) $column(access) $column(off)]]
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
    foreach row [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $rows]]] {
        puts $listing [lindex $row 3]
    }
}

# totals by layer and for the level
set header [format "%-10s %-5s %9s %12s %12s %12s %9s" design layer segments trunk_um access_um off_um off_count]
set rows {}
foreach class {trunk access off} {
    set level_total($class) 0.0
    set level_count($class) 0
}
foreach name [lsort -dictionary $layer_names] {
    set segments [expr {$count($name,trunk) + $count($name,access) + $count($name,off)}]
    lappend rows [format "%-10s %-5s %9d %12.1f %12.1f %12.1f %9d" $design $name $segments \
        $total($name,trunk) $total($name,access) $total($name,off) $count($name,off)]
    foreach class {trunk access off} {
        set level_total($class) [expr {$level_total($class) + $total($name,$class)}]
        incr level_count($class) $count($name,$class)
    }
}
lappend rows [format "%-10s %-5s %9d %12.1f %12.1f %12.1f %9d" $design all \
    [expr {$level_count(trunk) + $level_count(access) + $level_count(off)}] \
    $level_total(trunk) $level_total(access) $level_total(off) $level_count(off)]
puts $listing ""
puts $listing $header
puts $header
foreach row $rows {
    puts $listing $row
    puts $row
}
close $listing
if {$totals_file ne ""} {
    set new [expr {![file exists $totals_file] || [file size $totals_file] == 0}]
    set totals [open $totals_file a]
    if {$new} {
        puts $totals $header
    }
    foreach row $rows {
        puts $totals $row
    }
    close $totals
}

if {$unrouted} {
    fail "$unrouted of [llength $trunk] trunk nets have no routed wire, so the layers cannot be checked"
}
if {$off} {
    fail "$off trunk segments lie off $layers outside pin access"
}
verdict $design "clocks [join $clock_ports ,] layers $layers gates_reached $gates_reached of $gates_expected off_segments $off unrouted_nets $unrouted"
