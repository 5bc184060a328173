source [file join [file dirname [info script]] geometry.tcl]

# each half of the top's tree hangs from its side's partition trunk buffer, next to the partition pins, so
# that the trunk is common to the banks' and the top's registers; the halves are brought level with the
# banks' registers, whose clock arrives a bank's own latency after its partition pin
set delay_master [$db findMaster BUFx6f_ASAP7_75t_L]
if { ![info exists ::env(LLC_BANK_LATENCY)] || ![string is double -strict $::env(LLC_BANK_LATENCY)] } {
  utl::error FLW 866 "no bank latency from the bank's slow timing view"
}
set bank_latency $::env(LLC_BANK_LATENCY)

set root_master [$db findMaster BUFx16f_ASAP7_75t_L]

# a buffer placed in the band joins the exclusive region of the rows it stands in, or legalizing moves it out
proc place_clock_buffer { inst x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set point_x [expr { round($x * $dbu) }]
  set point_y [expr { round($y * $dbu) }]
  $inst setLocation $point_x $point_y
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax] } {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

proc is_clock_cell { inst } {
  return [regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]
}

# register clock pins below a net of the tree, through buffers and clock gates
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [is_clock_cell $inst] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival { pin_names } {
  set total 0.0
  foreach name $pin_names {
    set total [expr { $total + [get_property [get_pins $name] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pin_names] }]
}

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# the root of the top's tree is the one load of the net that fed the partition pins before the tree
set feed [$block findNet $::partition_clock_net]
set root "NULL"
foreach iterm [$feed getITerms] {
  if { [$iterm getIoType] == "INPUT" } {
    set root [$iterm getInst]
  }
}
if { $root == "NULL" } {
  utl::error FLW 864 "no root buffer on $::partition_clock_net"
}
set root_net [[$root findITerm Y] getNet]

# the root's loads go to the side of the channel they stand on
foreach side { west east } {
  set halves($side) {}
}
foreach iterm [$root_net getITerms] {
  if { [$iterm getIoType] != "INPUT" } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set side [expr { $x / double($dbu) < $channel_middle ? "west" : "east" }]
  lappend halves($side) $iterm
}

foreach side { west east } {
  if { ![llength $halves($side)] } {
    utl::error FLW 865 "the top's tree has no branch on the $side side"
  }
  set trunk [$block findInst clk_trunk_${side}]
  set trunk_net [[$trunk findITerm Y] getNet]
  lassign [$trunk getLocation] trunk_x trunk_y

  # each half has a root buffer a quarter of the way from the trunk buffer to its branches: driven straight
  # from the trunk buffer, the branches' 90 um of wire took their inputs to 82 ps of slew in run top_route_5,
  # and halfway along, the root's input wire took the trunk buffer's net to 64.9 ps in run top_route_6b
  set branch_x 0.0
  set branch_y 0.0
  foreach iterm $halves($side) {
    lassign [$iterm getAvgXY] found x y
    set branch_x [expr { $branch_x + $x / double([llength $halves($side)]) }]
    set branch_y [expr { $branch_y + $y / double([llength $halves($side)]) }]
  }
  set half_root [odb::dbInst_create $block $root_master clk_top_${side}_root]
  place_clock_buffer $half_root [expr { (0.75 * $trunk_x + 0.25 * $branch_x) / $dbu }] \
    [expr { (0.75 * $trunk_y + 0.25 * $branch_y) / $dbu }]
  set half_net [odb::dbNet_create $block clk_top_${side}]
  $half_net setSigType CLOCK
  [$half_root findITerm Y] connect $half_net
  foreach iterm $halves($side) {
    $iterm disconnect
    $iterm connect $half_net
  }
  set sinks($side) [tree_sinks $half_net]
  set feeds($side) [list $trunk_net [$half_root findITerm A] $trunk_x $trunk_y]
  puts "top tree $side half: [llength $halves($side)] branches, [llength $sinks($side)] registers"
}

# the old root and the port's repeater chain in front of it now drive nothing
set inst $root
while { $inst != "NULL" } {
  set output_net [[$inst findITerm Y] getNet]
  set loads 0
  if { $output_net != "NULL" } {
    foreach iterm [$output_net getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        incr loads
      }
    }
    incr loads [llength [$output_net getBTerms]]
  }
  if { $loads } {
    break
  }
  set input_net [[$inst findITerm A] getNet]
  puts "removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
  $inst setDoNotTouch 0
  if { $input_net != "NULL" } {
    $input_net setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  if { $output_net != "NULL" } {
    $output_net setDoNotTouch 0
    odb::dbNet_destroy $output_net
  }
  if { $input_net == "NULL" || [llength [$input_net getBTerms]] } {
    break
  }
  set inst [driver_inst $input_net]
}

# each half starts straight on its trunk net, and delay buffers go in ahead of it until its registers'
# mean arrival reaches the side's partition pins plus the bank's latency, read without derates
unset_timing_derate
foreach side { west east } {
  lassign $feeds($side) trunk_net root_input trunk_x trunk_y
  set pins [lmap iterm [$trunk_net getITerms] {
    if { [[$iterm getInst] getMaster] != [$db findMaster llc_bank] } continue
    string cat [[$iterm getInst] getName]/clk
  }]

  # the half's root joins the trunk net until the first delay buffer is in
  $root_input connect $trunk_net
  estimate_parasitics -placement
  set target [expr { [mean_arrival $pins] + $bank_latency }]
  set added 0
  set last_input [list $root_input]
  while { $added < 12 && [mean_arrival $sinks($side)] < $target - 12.0 } {
    set name clk_top_${side}_delay$added
    set inst [odb::dbInst_create $block $delay_master $name]
    place_clock_buffer $inst [expr { $trunk_x / double($dbu) }] [expr { ($trunk_y + ($added + 1) * 270) / double($dbu) }]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    foreach iterm $last_input {
      $iterm disconnect
      $iterm connect $output_net
    }
    [$inst findITerm A] connect $trunk_net
    [$inst findITerm Y] connect $output_net
    set last_input [list [$inst findITerm A]]
    incr added
    estimate_parasitics -placement
  }
  puts [format "top tree %s half: %d delay buffers, registers at %.1f ps, partition pins at %.1f ps, target %.1f ps" \
    $side $added [mean_arrival $sinks($side)] [mean_arrival $pins] $target]
}
detailed_placement
global_connect
