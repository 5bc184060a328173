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

set limit 10
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    fail "no readable database in CHECK_ODB"
    verdict "hold_buffer_area_pct unknown limit $limit"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# hold repair names every cell it inserts, buffer or delay cell, with the prefix hold
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $counted_types} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
        dict incr masters [$master getName]
    }
}
set delay_cells 0
dict for {name count} $masters {
    set kind buffer
    if {[regexp {^(HB|DLY)} $name]} {
        set kind "delay cell"
        incr delay_cells $count
    }
    puts "$design: $count x $name ($kind)"
}
puts "$design: $delay_cells of the hold cells are delay cells"
puts [format "%s: %d hold cells, %.1f um2 of %.1f um2 standard-cell area" $design $hold_cells $hold_area $cell_area]
if {$cell_area == 0} {
    fail "$design has no standard cells"
    verdict "hold_buffer_area_pct $design unknown limit $limit"
}

# none at all means the repair's names have changed, since every routed level here needs some
if {$hold_cells == 0} {
    fail "no cell named hold* in $design"
}
set share [expr {100.0 * $hold_area / $cell_area}]
if {$share >= $limit} {
    fail [format "hold cells take %.2f%% of the standard-cell area of %s, not under %.0f%%" $share $design $limit]
}
verdict [format "hold_buffer_area_pct %s %.2f limit %.0f" $design $share $limit]
