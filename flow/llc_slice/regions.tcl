source [file join [file dirname [info script]] geometry.tcl]

proc unit_of { name units } {
  set levels [lrange [split $name ./] 0 end-1]
  for { set i [expr { [llength $levels] - 1 }] } { $i >= 0 } { incr i -1 } {
    foreach { pattern area } $units {
      if { [string match $pattern [lindex $levels $i]] } {
        return $area
      }
    }
  }
  return ""
}

proc make_region { name type x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  return [odb::dbGroup_create $region $name]
}

# unit regions along the band, found by hierarchical name
set units {
  u_ingress west  u_return_xbar west  u_rsp_merge_west west  u_miss_merge_west west
  u_shadow middle  u_estimator middle  u_product middle  u_allocator middle
  u_apb middle  u_config middle  u_read middle  u_log middle  u_cdc_* middle
  u_miss_arbiter east  u_fill_steer east  u_tracker east  u_rsp_merge_east east  u_miss_merge_east east
}

# the placer keeps cells that belong to no region out of all regions, so the strips along the west and east
# edges stay free for the port buffers that the flow adds later, and the gaps between regions for the rest
set port_strip 16.0
set end_length 160.0
set middle_length 140.0

# the middle units reach over the shadow-tag row
set middle_left [expr { $channel_middle - $middle_length / 2 }]
set middle_right [expr { $channel_middle + $middle_length / 2 }]
set row_margin 4.32
foreach inst [$block getInsts] {
  if { [string match fakeram7_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set middle_left [expr { min($middle_left, [$box xMin] / double($dbu) - $row_margin) }]
    set middle_right [expr { max($middle_right, [$box xMax] / double($dbu) + $row_margin) }]
  }
}
if { $middle_left < $end_length || $middle_right > $die_width - $end_length } {
  error [format "middle units from x %.3f to %.3f um overlap the end units" $middle_left $middle_right]
}
set groups(west) [make_region west_units INCLUSIVE $port_strip $band_bottom $end_length $band_top]
set groups(middle) [make_region middle_units INCLUSIVE $middle_left $band_bottom $middle_right $band_top]
set groups(east) [make_region east_units INCLUSIVE [expr { $die_width - $end_length }] $band_bottom \
  [expr { $die_width - $port_strip }] $band_top]

array set members { west 0 middle 0 east 0 }
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set area [unit_of [$inst getName] $units]
  if { $area != "" } {
    $groups($area) addInst $inst
    incr members($area)
  }
}
foreach area { west middle east } {
  if { $members($area) == 0 } {
    error "no instance of the netlist matches the $area units"
  }
}

# a flat netlist names only its registers, so the other cells join a unit by their neighbours: first by
# the cells that they drive, since every signal that crosses the band leaves a register and its logic
# belongs beside the register that it feeds, then by all their neighbours. Voting by all neighbours
# alone put one gate of the miss arbiter's header code in the west unit, between two east gates, and
# its path crossed the band three times in the first placement of run top_route_6
proc unit_votes { inst loads_only } {
  set votes {}
  foreach iterm [$inst getITerms] {
    if { $loads_only && [$iterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 32 } {
      continue
    }
    foreach other [$net getITerms] {
      if { $loads_only && [$other getIoType] != "INPUT" } {
        continue
      }
      set group [[$other getInst] getGroup]
      if { $group != "NULL" } {
        dict incr votes [$group getName]
      }
    }
  }
  set best ""
  dict for { name count } $votes {
    if { $best == "" || $count > [dict get $votes $best] } {
      set best $name
    }
  }
  return $best
}

set free {}
foreach inst [$block getInsts] {
  if { [$inst getGroup] == "NULL" && ![[$inst getMaster] isBlock] } {
    lappend free $inst
  }
}
foreach loads_only { 1 0 } {
  for { set pass 0 } { $pass < 40 } { incr pass } {
    set joined {}
    set left {}
    foreach inst $free {
      set best [unit_votes $inst $loads_only]
      if { $best == "" } {
        lappend left $inst
      } else {
        lappend joined [list $inst $best]
      }
    }
    # a pass joins cells only after all of them have voted, so the order of the list decides nothing
    foreach entry $joined {
      [$block findGroup [lindex $entry 1]] addInst [lindex $entry 0]
    }
    set free $left
    if { ![llength $joined] } {
      break
    }
  }
}
foreach area { west middle east } {
  puts "region $area: $members($area) named, [llength [$groups($area) getInsts]] in all"
}
puts "cells in no unit: [llength $free]"

# edge buffers in the channels: north ports at the north edge, scan ports at the south edge
set clock_buffer BUFx12f_ASAP7_75t_L
set data_buffer BUFx6f_ASAP7_75t_R
set north_group [make_region north_edge EXCLUSIVE $zone_left [expr { $zone_top - $channel_depth }] $zone_right $zone_top]
set south_group [make_region south_edge EXCLUSIVE $zone_left $zone_bottom $zone_right [expr { $zone_bottom + $channel_depth }]]

# station fences, listed from the die edge towards the band
foreach side { north south } {
  set station_groups($side) {}
  foreach station $stations($side) {
    lassign $station y0 y1
    set name ${side}_station_[llength $station_groups($side)]
    lappend station_groups($side) [list [make_region $name EXCLUSIVE $zone_left $y0 $zone_right $y1] \
      [expr { ($y0 + $y1) / 2.0 }]]
  }
}

set edges [list north $north_group [expr { $zone_top - $channel_depth / 2 }] {apb_* rst_n presetn clk pclk} \
  south $south_group [expr { $zone_bottom + $channel_depth / 2 }] {scan_*}]
foreach { side group y patterns } $edges {
  set count 0
  foreach port [get_ports $patterns] {
    set port_name [get_name $port]
    set net [$block findNet $port_name]
    if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
      continue
    }
    set cell $data_buffer
    if { [lsearch -exact {clk pclk} $port_name] >= 0 } {
      set cell $clock_buffer
    }
    set base [string map {[ _ ] {}} $port_name]
    set x [expr { $zone_left + 0.5 + ($count % 16) * 0.6 }]
    set buffer [insert_buffer -net $port_name -buffer_cell $cell -location [list $x $y] \
      -buffer_name edge_buffer_$base -net_name edge_$base]
    set edge_inst [$block findInst [get_name $buffer]]
    $group addInst $edge_inst
    set chain [list $edge_inst]

    # 225 um of channel wire is far over the slew limits, so the stations repeat it; for an input each new
    # buffer drives on from the last, for an output each one goes in behind the driver in the band
    set input [expr { [[$block findBTerm $port_name] getIoType] == "INPUT" }]
    set station_index 0
    foreach station $station_groups($side) {
      lassign $station station_group station_y
      set net [[$edge_inst findITerm [expr { $input ? "Y" : "A" }]] getNet]
      set repeater [insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $station_y] \
        -buffer_name station_${station_index}_$base -net_name station_${station_index}_$base]
      set edge_inst [$block findInst [get_name $repeater]]
      $station_group addInst $edge_inst
      lappend chain $edge_inst
      incr station_index
    }

    # dont_touch keeps the later port buffering, buffer removal and repair off the chain and the hops within it,
    # which leaves the net between the last station and the band free
    set hops [list [[$block findBTerm $port_name] getNet]]
    foreach inst [lrange $chain 1 end] {
      lappend hops [[$inst findITerm [expr { $input ? "A" : "Y" }]] getNet]
    }

    # logic in the band that reads an output goes back to the driver's net: left behind the buffers, the
    # APB read data fed its own read-back gates from the north edge with up to 435 ps of slew (top_route_4)
    if { !$input } {
      set driver_net [[[lindex $chain end] findITerm A] getNet]
      set moved 0
      foreach hop $hops {
        foreach iterm [$hop getITerms] {
          if { [$iterm getIoType] != "INPUT" || [lsearch -exact $chain [$iterm getInst]] >= 0 } {
            continue
          }
          $iterm disconnect
          $iterm connect $driver_net
          incr moved
        }
      }
      if { $moved } {
        puts "$port_name: $moved loads in the band moved ahead of the edge buffers"
      }
    }
    foreach inst $chain {
      set_dont_touch [get_cells [$inst getName]]
    }
    foreach hop $hops {
      set_dont_touch [get_nets [$hop getName]]
    }
    incr count
  }
  puts "edge buffers in [[$group getRegion] getName]: $count"
}
