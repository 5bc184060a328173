set block [ord::get_db_block]

# tree wires estimated on the trunk layer
set_wire_rc -clock -layer M5

# bank gate and the registers on the ungated clock beside the clock pin, held there so that
# timing repair does not pull the gate towards its enable logic
set clock_port [$block findBTerm [get_full_name [get_property [get_clocks clk] sources]]]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gate_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set gate_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
set beside_pin {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  $inst setLocation [expr {$gate_x - [[$inst getMaster] getWidth] / 2}] $gate_y
  $inst setPlacementStatus PLACED
  lappend beside_pin $inst
}

# stronger clock gates: an ICGx2 cannot drive its group of up to 15 registers at the leaf slew, and the
# tree builder put a buffer behind every gate; a larger gate drives most groups itself
set bank_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set group_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_L"} {
    continue
  }
  if {[lsearch -exact $beside_pin $inst] >= 0} {
    $inst swapMaster $bank_gate_master
  } else {
    $inst swapMaster $group_gate_master
  }
}

detailed_placement
foreach inst $beside_pin {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts "[$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
