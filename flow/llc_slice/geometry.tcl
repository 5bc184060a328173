set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the site variable is only set in the floorplan stages, later ones take it from the rows
if { [llength [$block getRows]] > 0 } {
  set site [[lindex [$block getRows] 0] getSite]
} else {
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set bank_master [$db findMaster llc_bank]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]

# band of whole rows
set band_rows [expr { int($::env(LLC_BAND_HEIGHT) / $row_height) }]
set band_height [expr { $band_rows * $row_height }]
set band_bottom [expr { ceil($bank_height / $row_height - 1e-6) * $row_height }]
set band_top [expr { $band_bottom + $band_height }]

# the east banks start on a common multiple of the site width and the M5 pitch, so their pins stay on track
set site_dbu [$site getWidth]
set pitch_dbu [[$tech findLayer M5] getPitch]
set step_dbu $site_dbu
while { $step_dbu % $pitch_dbu != 0 } {
  incr step_dbu $site_dbu
}
set bank_step [expr { $step_dbu / double($dbu) }]

# channels of at most 12 um
set channel_left [expr { ceil($bank_width / $site_width - 1e-6) * $site_width }]
set channel_right [expr { floor(($bank_width + 12.0) / $bank_step + 1e-6) * $bank_step }]
set channel_width [expr { $channel_right - $channel_left }]
set channel_middle [expr { ($channel_left + $channel_right) / 2.0 }]
set channel_halo 0.432
set channel_rows 40
set channel_depth [expr { $channel_rows * $row_height }]
set zone_left [expr { $channel_left + $channel_halo }]
set zone_right [expr { $channel_right - $channel_halo }]

# the core is cut to whole sites and rows, so the die is too, or the banks overhang it
set die_width [expr { ceil(($channel_right + $bank_width) / $site_width - 1e-6) * $site_width }]
set die_height [expr { ceil(($band_top + $bank_height) / $row_height - 1e-6) * $row_height }]

# channel rows stay one row clear of the north and south edges, so that no rail lies on the die edge
set zone_bottom $row_height
set zone_top [expr { floor($die_height / $row_height + 1e-6) * $row_height - $row_height }]

# repeater stations a third and two thirds of the way along each channel, each a few rows deep
set channel_length [expr { $band_bottom - $zone_bottom }]
set station_rows 16
set station_depth [expr { $station_rows * $row_height }]
set stations(south) {}
set stations(north) {}
foreach fraction { 0.333 0.667 } {
  foreach { side middle } [list south [expr { $zone_bottom + $fraction * $channel_length }] \
    north [expr { $zone_top - $fraction * $channel_length }]] {
    set y0 [expr { round(($middle - $station_depth / 2) / $row_height) * $row_height }]
    lappend stations($side) [list $y0 [expr { $y0 + $station_depth }]]
  }
}

# top supply straps: M8 and M9 pairs, and M7 straps under the M9 straps as narrow as the M6 straps
set strap_width 1.6
set pair_spacing 4.4
set pair_pitch 50.0
set half_pair [expr { ($strap_width + $pair_spacing) / 2.0 }]
set m7_width 0.288
