source [file join [file dirname [info script]] geometry.tcl]

# trunk from the clk pin down the north channel to a root at the band's middle, then along the band to a
# buffer between each pair of partition clock pins, in the fewest stages that keep the clock slew
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]

proc trunk_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  [$inst findITerm A] connect $input_net
  $input_net setDoNotTouch $held
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net

  # a buffer in a channel joins the exclusive region of the rows it stands in, or legalizing moves it out
  set point_x [expr { round($x * $dbu) }]
  set point_y [expr { round($y * $dbu) }]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax] } {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  lappend ::trunk_buffers $inst
  return $output_net
}
set ::buffer_master $buffer_master
set ::trunk_buffers {}

set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "llc_bank" } {
    set iterm [$inst findITerm clk]
    if { [$iterm getNet] != "NULL" } {
      utl::error FLW 862 "[$inst getName]/clk is already driven"
    }
    lappend partition_pins $iterm
  }
}

# the north channel's end rows and both of its repeater stations, then the band's middle; with the entry
# driving the nearer station over 149 um alone, that station's input reached 74.9 ps of slew in run
# top_route_6b
set band_middle [expr { ($band_bottom + $band_top) / 2.0 }]
set net [$clock_port getNet]
set net [trunk_buffer clk_trunk_entry $channel_middle [expr { $zone_top - 4 * $row_height }] $net]
set north_stations [lsort -real -decreasing -index 0 $stations(north)]
set station [lindex $north_stations 0]
set station_y [expr { ([lindex $station 0] + [lindex $station 1]) / 2.0 }]
set net [trunk_buffer clk_trunk_far_station $channel_middle $station_y $net]
set station [lindex $north_stations end]
set station_y [expr { ([lindex $station 0] + [lindex $station 1]) / 2.0 }]
set net [trunk_buffer clk_trunk_station $channel_middle $station_y $net]
set station_net $net

# a root buffer for each side at the band's middle, and one buffer between the side's two partition pins
foreach side { west east } {
  set pins {}
  set pin_x 0.0
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    if { ($side == "west") == ($x < $channel_middle) } {
      lappend pins $iterm
      set pin_x $x
    }
  }
  if { [llength $pins] != 2 } {
    utl::error FLW 863 "expected two partition clock pins on the $side side, found [llength $pins]"
  }
  set net [trunk_buffer clk_trunk_${side}_root $channel_middle $band_middle $station_net]
  # the side leg crosses about 150 um of the crowded band, and in run top_route_2 its route wandered to
  # about 250 um and reached the side buffer with 177 ps of slew: a buffer halfway halves each hop
  set net [trunk_buffer clk_trunk_${side}_leg [expr { ($channel_middle + $pin_x) / 2.0 }] $band_middle $net]
  set net [trunk_buffer clk_trunk_${side} $pin_x $band_middle $net]
  foreach iterm $pins {
    $iterm connect $net
  }
}

# the band's trunk nets get a rule of twice the width and spacing on their layers; the global router
# plans them wide, but on M6 and M7 the detailed router lays the least width and spacing, so the rule
# does not lower their resistance there (on top_route_13 the station's 120 um of M7 read 1.78 kohm);
# the two nets down the north channel keep the default rule, since there the wider wires took the tracks
# of the APB nets and pushed them over a bank's corner, 29 edges short at global route
create_ndr -name clk_trunk_wide -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach inst $::trunk_buffers {
  if { [lsearch -exact {clk_trunk_entry clk_trunk_far_station clk_trunk_station} [$inst getName]] < 0 } {
    assign_ndr -ndr clk_trunk_wide -net [[[$inst findITerm Y] getNet] getName]
  }
}

detailed_placement
foreach inst $::trunk_buffers {
  set_dont_touch [get_cells [$inst getName]]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "%s at %.2f %.2f" [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
global_connect
