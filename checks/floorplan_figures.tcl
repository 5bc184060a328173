set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc verdict {text} {
    global failures
    puts "$text [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_ODB CHECK_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$failures} {
    verdict "floorplan unknown"
}
set stage $::env(CHECK_STAGE)
if {$stage ni {start final}} {
    fail "stage $stage is neither start nor final"
    verdict "floorplan unknown"
}
if {![file readable $::env(CHECK_ODB)]} {
    fail "cannot read $::env(CHECK_ODB)"
    verdict "floorplan unknown $stage"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set partition_master [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : ""}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area == 0} {
    fail "$design has no core area"
    verdict "floorplan $design $stage"
}
puts [format "%s: die %.3f x %.3f um, core %.3f x %.3f um" $design \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# utilization counts cells and macros over the core, without fill, decap and tap cells
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions $inst
        continue
    }
    if {[$master getType] ni $counted_types} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set partition_area 0.0
foreach inst $partitions {
    set box [$inst getBBox]
    set partition_area [expr {$partition_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set free_area [expr {$core_area - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "%s: %.1f um2 of cells and %.1f um2 of macros over %.1f um2 of core outside partitions" \
    $design $cell_area $macro_area $free_area]

if {$stage eq "start"} {
    # the core is cut to whole rows and sites after sizing, and the scan swap adds area after it
    set plan 54.0
    set tolerance 2.0
    if {abs($utilization - $plan) > $tolerance} {
        fail [format "starting utilization %.1f%% is not within %.0f points of %.0f%%" $utilization $tolerance $plan]
    }
    verdict [format "start_utilization_pct %s %.1f plan %.0f tolerance %.0f" $design $utilization $plan $tolerance]
}
puts [format "final_utilization_pct %s %.1f" $design $utilization]
if {$partition_master eq "" || [llength $partitions] == 0} {
    verdict "floorplan $design $stage"
}

# channels between the west and east partitions, north and south of the band
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows [dict create north {} south {}]
foreach inst $partitions {
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] >= $middle ? "north" : "south"}] [list [$box xMin] [$box xMax] [$inst getName]]
}
set channel_limit 12.0
dict for {side pair} $rows {
    if {[llength $pair] != 2} {
        fail "[llength $pair] partitions $side of the band, not 2"
        continue
    }
    lassign [lsort -integer -index 0 $pair] west east
    set width [expr {([lindex $east 0] - [lindex $west 1]) / $dbu}]
    puts [format "channel_um %s %.3f between %s and %s limit %.0f %s" $side $width [lindex $west 2] [lindex $east 2] \
        $channel_limit [expr {$width >= 0 && $width <= $channel_limit ? "PASS" : "FAIL"}]]
    if {$width < 0} {
        fail "partitions [lindex $west 2] and [lindex $east 2] overlap"
    } elseif {$width > $channel_limit} {
        fail [format "the %s channel is %.3f um wide, over %.0f um" $side $width $channel_limit]
    }
}

# near-square die
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "aspect %s %.4f limit 0.9 to 1.1 %s" $design $aspect [expr {$aspect >= 0.9 && $aspect <= 1.1 ? "PASS" : "FAIL"}]]
if {$aspect < 0.9 || $aspect > 1.1} {
    fail [format "die aspect %.4f is outside 0.9 to 1.1" $aspect]
}
verdict "floorplan $design $stage"
