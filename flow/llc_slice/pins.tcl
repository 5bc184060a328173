source [file join [file dirname [info script]] geometry.tcl]

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# west and east ports along the band, north and south ports in the channel
set edge_margin 2.0
set band_span "[expr { $band_bottom + $edge_margin }]-[expr { $band_top - $edge_margin }]"
# a north pin 0.7 um from the bank's corner was reached over the bank on M6, where the bank leaves no
# track, and global route overflowed by 27 edges: the channel's pins keep a margin from its sides too
set channel_margin 1.0
set channel_span "[expr { $zone_left + $channel_margin }]-[expr { $zone_right - $channel_margin }]"

# the channel's pins keep clear of the M7 straps under its pair of M9 straps, since a pin beside one was
# shorted to the supply at the die's edge in runs top_route_5 and top_route_6a; the 154 scan pins then
# need every track of what is left
set exclusions {-min_distance 1 -min_distance_in_tracks}
foreach centre [list [expr { $channel_middle - $half_pair + $strap_width / 2.0 }] \
  [expr { $channel_middle + $half_pair + $strap_width / 2.0 }]] {
  set low [expr { $centre - $m7_width / 2.0 - 0.25 }]
  set high [expr { $centre + $m7_width / 2.0 + 0.25 }]
  foreach edge { top bottom } {
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
}
set ::env(PLACE_PINS_ARGS) [concat [expr { [info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : "" }] \
  $exclusions]

set_io_pin_constraint -pin_names [port_names {mesh_*}] -region left:$band_span
set_io_pin_constraint -pin_names [port_names {mem_*}] -region right:$band_span
set_io_pin_constraint -pin_names [port_names {apb_* rst_n pclk presetn}] -region top:$channel_span
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$channel_span

# clk enters at the middle of the north edge on the trunk layer, on the M7 track nearest the middle
set clock_layer [$tech findLayer M7]
set clock_x [expr { round($channel_middle * $dbu) }]
set best ""
foreach x [[$block findTrackGrid $clock_layer] getGridX] {
  if { $best == "" || abs($x - $clock_x) < abs($best - $clock_x) } {
    set best $x
  }
}
place_pin -pin_name clk -layer M7 -location [list [expr { $best / double($dbu) }] [expr { $die_height - 0.5 }]]
