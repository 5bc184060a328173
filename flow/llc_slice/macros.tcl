source [file join [file dirname [info script]] geometry.tcl]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# partitions: north pair faces the band with its south pin edge, south pair mirrored
set banks [instances_of llc_bank]
if { [llength $banks] != 4 } {
  error "expected four llc_bank instances, found [llength $banks]"
}
lassign $banks north_west north_east south_west south_east
place_fixed $north_west 0 $band_top R0
place_fixed $north_east $channel_right $band_top R0
place_fixed $south_west 0 0 MX
place_fixed $south_east $channel_right 0 MX

# shadow tags in one row at mid-height of the band under the north channel, so that they close M1-M4 over
# 47 um of its height and leave the west end, where the mesh pins, ingress and crossbar meet, open
set tag_macros [instances_of fakeram7_64x256]
set counter_macros [instances_of fakeram7_256x32]
if { [llength $tag_macros] != 4 || [llength $counter_macros] != 1 } {
  error "expected four fakeram7_64x256 and one fakeram7_256x32 in the top"
}
set tag_master [$db findMaster fakeram7_64x256]
set tag_width [expr { [$tag_master getWidth] / double($dbu) }]
set tag_height [expr { [$tag_master getHeight] / double($dbu) }]
set counter_master [$db findMaster fakeram7_256x32]
set counter_width [expr { [$counter_master getWidth] / double($dbu) }]
set counter_height [expr { [$counter_master getHeight] / double($dbu) }]

# each column takes the pins of two macros, about 1,040, and the shadow-tag logic, as wide as the bank's
# tag column; the counters stand beyond the row, facing east into the open band
set column_width 44.0
set back_gap 2.16
set counter_gap 4.32
set pair_width [expr { 2 * $tag_width + $column_width }]
set row_width [expr { 2 * $pair_width + $back_gap + $counter_gap + $counter_width }]
set row_left [expr { round(($channel_middle - $row_width / 2) / $site_width) * $site_width }]
set row_y [expr { round(($band_bottom + ($band_height - $tag_height) / 2) / $row_height) * $row_height }]

# fakeram pins are on the west edge, so the west macro of each pair is mirrored to face its column
lassign $tag_macros tag0 tag1 tag2 tag3
set pairs [list [list $tag0 $tag1 $row_left] [list $tag2 $tag3 [expr { $row_left + $pair_width + $back_gap }]]]
foreach pair $pairs {
  lassign $pair west east left
  place_fixed $west $left $row_y MY
  place_fixed $east [expr { $left + $tag_width + $column_width }] $row_y R0
}

# hit-position counters at the east end of the row, mirrored so that their pins face the open band
set east_pair_left [lindex $pairs 1 2]
set counter_x [expr { round(($east_pair_left + $pair_width + $counter_gap) / $site_width) * $site_width }]
set counter_y [expr { round(($band_bottom + ($band_height - $counter_height) / 2.0) / $row_height) * $row_height }]
place_fixed [lindex $counter_macros 0] $counter_x $counter_y MY
set cluster_right [expr { $row_left + $row_width }]
puts [format "shadow tags: row from x %.3f to %.3f um at y %.3f" $row_left $cluster_right $row_y]

# placed macros
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "macro %-50s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
