# Every input port that switches gets a buffer of its own between the pin and the logic. The placement
# step buffers the ports, but repairs after it take some of those buffers out again, and a port that
# meets a gate straight fails the sign-off's electrical check. Ports whose only load is already a
# buffer or an inverter keep it; the clock ports and the constant ones are left out. The new buffers
# are marked dont_touch, so that later repairs keep them.
proc llc_buffer_input_ports {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    set sinks [$net getITerms]
    if {[llength $sinks] == 0} {
      continue
    }
    if {[llength $sinks] == 1} {
      set master [[[lindex $sinks 0] getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        continue
      }
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buf]
    set_dont_touch [get_cells [get_full_name $buffer]]
    puts "port buffer on $name ([llength $sinks] loads): [get_full_name $buffer]"
    incr added
  }
  puts "port buffers added: $added"
}
