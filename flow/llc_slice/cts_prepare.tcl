set block [ord::get_db_block]

# tree wires estimated on the trunk layer
set_wire_rc -clock -layer M6

# the partition clock pins come off the net, so that the tree balances the top's own registers alone;
# the partition trunk drives them after the tree, a partition's latency ahead of the registers
set taken 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "llc_bank" } {
    set iterm [$inst findITerm clk]
    if { [$iterm getNet] != "NULL" } {
      puts "[$inst getName]/clk taken off [[$iterm getNet] getName]"
      set ::partition_clock_net [[$iterm getNet] getName]
      $iterm disconnect
      incr taken
    }
  }
}
if { $taken != 4 } {
  utl::error FLW 861 "expected four partition clock pins on a net, found $taken"
}
puts "partition clock pins taken off clk: $taken"
