set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.054
set row_height 0.27

# macros by master, numbered by the indices of their hierarchical names
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    regsub -all {\d+x\d+} [$inst getName] {} name
    set numbers [regexp -all -inline {\d+} $name]
    dict lappend macros [$master getName] [list $numbers $inst]
}

set tags {}
foreach entry [lsort -integer -index {0 0} [dict get $macros fakeram7_64x256]] {
    lappend tags [lindex $entry 1]
}
set checks {}
foreach entry [lsort -integer -index {0 0} [dict get $macros fakeram7_256x32]] {
    lappend checks [lindex $entry 1]
}
set data [dict create]
foreach entry [dict get $macros fakeram_256x128] {
    lassign $entry numbers inst
    if {[llength $numbers] == 1} {
        set index [lindex $numbers 0]
    } else {
        set index [expr {4 * [lindex $numbers end-1] + [lindex $numbers end]}]
    }
    dict set data $index $inst
}
if {[llength $tags] != 3 || [llength $checks] != 4 || [lsort -integer [dict keys $data]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    utl::error FLW 801 "macros found: [llength $tags] tag, [llength $checks] check, data [lsort -integer [dict keys $data]]"
}

set data_master [[dict get $data 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width [expr {double([[[lindex $tags 0] getMaster] getWidth]) / $dbu}]
set check_width [expr {double([[[lindex $checks 0] getMaster] getWidth]) / $dbu}]

proc place_on_grid {inst x y orientation} {
    upvar core_x core_x core_y core_y site_width site_width row_height row_height
    set x [expr {$core_x + ceil(($x - $core_x) / $site_width - 1e-6) * $site_width}]
    set y [expr {$core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# data macros in two rows above the band-side strip, four channels
# channel k is faced by data macros k, 4+k, 8+k and 12+k, the quarter k of the line in each way group
# a gap of one site or row between macros that stand back to back keeps snapping from overlapping them
set edge 1.08
set gap 0.27
set channel [expr {($core_width - 2 * $edge - 8 * $data_width - 3 * $gap) / 4.0}]
set stack [expr {$::env(LLC_STRIP_DEPTH) + 2 * $data_height + $gap}]
if {$channel < 25.0 || $stack > $core_height} {
    utl::error FLW 802 [format "core %.1f x %.1f um leaves %.1f um channels and no room for %.1f um of macros" \
        $core_width $core_height $channel $stack]
}
set row_y [list [expr {$core_y + $::env(LLC_STRIP_DEPTH)}] [expr {$core_y + $::env(LLC_STRIP_DEPTH) + $data_height + $gap}]]
for {set k 0} {$k < 4} {incr k} {
    set left_x [expr {$core_x + $edge + $k * (2 * $data_width + $channel + $gap)}]
    set right_x [expr {$left_x + $data_width + $channel}]
    for {set g 0} {$g < 4} {incr g} {
        set y [lindex $row_y [expr {$g / 2}]]
        set inst [dict get $data [expr {4 * $g + $k}]]
        if {$g % 2 == 0} {
            place_on_grid $inst $left_x $y MY
        } else {
            place_on_grid $inst $right_x $y R0
        }
    }
}

# tag macros on the band edge around the tag logic column
# macros 0 and 1 face each other across the column, macro 2 stands beside macro 1 facing the same way
# macro 2 faces the back of macro 1, so the gap between them is a second column for its state and code logic
# the column lies under data channel 1, into which the tag pipeline and the queue spread
set column_centre [expr {$core_x + $edge + 3 * $data_width + 1.5 * $channel + $gap}]
set tag_x [expr {$column_centre - $::env(LLC_TAG_COLUMN) / 2.0 - $tag_width}]
set column_x [expr {$tag_x + $tag_width}]
# the tag macros stand a little above the edge, so that the bus pins under their pin edges escape along it
set tag_y [expr {$core_y + $::env(LLC_TAG_LIFT)}]
place_on_grid [lindex $tags 0] $tag_x $tag_y MY
place_on_grid [lindex $tags 1] [expr {$column_x + $::env(LLC_TAG_COLUMN)}] $tag_y R0
place_on_grid [lindex $tags 2] [expr {$column_x + $::env(LLC_TAG_COLUMN) + $tag_width + $::env(LLC_META_COLUMN)}] $tag_y R0

# check macros in two facing pairs at the east end of the strip
set check_x [expr {$core_x + $core_width - $edge - 2 * (2 * $check_width + $::env(LLC_CHECK_COLUMN)) - 6.0}]
for {set pair 0} {$pair < 2} {incr pair} {
    set left_x [expr {$check_x + $pair * (2 * $check_width + $::env(LLC_CHECK_COLUMN) + 6.0)}]
    place_on_grid [lindex $checks [expr {2 * $pair}]] $left_x $core_y MY
    place_on_grid [lindex $checks [expr {2 * $pair + 1}]] [expr {$left_x + $check_width + $::env(LLC_CHECK_COLUMN)}] $core_y R0
}

puts [format "macros placed: core %.2f x %.2f um, data channels %.2f um" $core_width $core_height $channel]
