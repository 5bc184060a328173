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

# top supply straps: M9 pairs, and M7 straps under the M9 straps as narrow as the M6 straps
# the pair pitch is a sixth of the step between the west and east banks, so that the pairs centred on the
# channel are also centred on both banks
set strap_width 1.6
set pair_spacing 4.4
set half_pair [expr { ($strap_width + $pair_spacing) / 2.0 }]
set bank_centres [list [expr { $bank_width / 2.0 }] [expr { $channel_right + $bank_width / 2.0 }]]
set pair_pitch [expr { ([lindex $bank_centres 1] - [lindex $bank_centres 0]) / 6.0 }]
set m7_width 0.288

# the sign-off analysis draws a bank's whole current at the centre of each of its supply pins, so a VDD and
# a VSS strap on M7 run along each bank's centre line, 0.6 um to either side of it
set centre_strap_width 0.544
set centre_strap_spacing 0.656

# M8 straps at the banks' supply pin pitch, each placed in the gap between two pin rows of its own net
# (one from the south banks, one from the north banks), so that every pin row has one beside it and no
# M7-M8 cut lands on an M6-M7 cut
set pin_pitch 5.4
set pin_pitch_dbu [expr { round($pin_pitch * $dbu) }]
set pin_rows {}
foreach net_name { VDD VSS } {
  foreach mpin [[$bank_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] != "M6" } {
        continue
      }
      set size [expr { [$box yMax] - [$box yMin] }]
      foreach bottom [list [expr { round($bank_height * $dbu) - [$box yMax] }] \
        [expr { round($band_top * $dbu) + [$box yMin] }]] {
        set bottom [expr { $bottom % $pin_pitch_dbu }]
        lappend pin_rows [list [expr { $bottom / double($dbu) }] [expr { ($bottom + $size) / double($dbu) }] $net_name]
      }
    }
  }
}
set pin_rows [lsort -real -index 0 [lsort -unique $pin_rows]]

# M8 wider than 1 um needs 1 um of spacing, which the gaps leave
set m8_margin 0.2
set m8_width 1.6
set m8_centres {}
foreach row $pin_rows next [concat [lrange $pin_rows 1 end] [lrange $pin_rows 0 0]] {
  lassign $row low high net_name
  set gap [expr { [lindex $next 0] - $high }]
  if { $gap < 0 } {
    set gap [expr { $gap + $pin_pitch }]
  }
  if { [lindex $next 2] == $net_name } {
    set m8_width [expr { min($m8_width, $gap - 2 * $m8_margin) }]
    dict set m8_centres $net_name [expr { fmod($high + $gap / 2.0, $pin_pitch) }]
  }
}

# pdngen takes widths on twice the manufacturing grid
set width_grid [expr { 2 * [$tech getManufacturingGrid] / double($dbu) }]
set m8_width [expr { floor($m8_width / $width_grid + 1e-6) * $width_grid }]
set m8_offset [expr { round([dict get $m8_centres VDD] / $width_grid) * $width_grid }]
set m8_spacing [expr { round((fmod([dict get $m8_centres VSS] - [dict get $m8_centres VDD] + $pin_pitch, $pin_pitch) \
  - $m8_width) / $width_grid) * $width_grid }]
