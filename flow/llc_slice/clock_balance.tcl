# the top's registers are brought level with the banks' registers, whose clock arrives a bank's own latency
# after its partition pin, by buffers in front of the root of the top's tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set bank_latency $::env(LLC_BANK_LATENCY)

proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $total / $count }]
}

proc partition_pin_mean {} {
  set total 0.0
  set pins [get_pins u_bank*/clk]
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# each new buffer goes next to the feed, ahead of those already in
# the net that fed the partition pins before the tree feeds the top's tree alone now
set feed [$block findNet $::partition_clock_net]
set roots {}
foreach iterm [$feed getITerms] {
  if { [$iterm isInputSignal] } {
    lappend roots $iterm
  }
}
lassign [[lindex $roots 0] getAvgXY] found root_x root_y

unset_timing_derate
estimate_parasitics -placement
set target [expr { [partition_pin_mean] + $bank_latency }]
set added 0
while { $added < 16 && [top_register_mean] < $target - 8.0 } {
  set inst [odb::dbInst_create $block $delay_master clk_top_delay$added]
  $inst setLocation $root_x [expr { $root_y + $added * 270 }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clk_top_delay${added}_out]
  $output_net setSigType CLOCK
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $output_net
  }
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  [$inst findITerm A] connect $feed
  $feed setDoNotTouch $held
  [$inst findITerm Y] connect $output_net
  set roots [list [$inst findITerm A]]
  incr added
  estimate_parasitics -placement
}
puts [format "top tree: %d delay buffers, registers at %.1f ps, partition pins at %.1f ps, target %.1f ps" \
  $added [top_register_mean] [partition_pin_mean] $target]
detailed_placement
global_connect
