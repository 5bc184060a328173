foreach lef $::env(EDIT_LEFS) {
  read_lef $lef
}
foreach netlist $::env(EDIT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(EDIT_TOP)
set block [ord::get_db_block]

# the scan input that a net reaches through buffers
proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      return $iterm
    }
    if { $pin == "A" && [regexp {^(BUF|HB[0-9]|INV)} $master] } {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return NULL
}

# the scan input of the chain's flop at the given depth is left open
set net [[$block findBTerm "scan_in\[$::env(EDIT_CHAIN)\]"] getNet]
for { set depth 1 } { $depth <= $::env(EDIT_DEPTH) } { incr depth } {
  set scan_input [next_scan_input $net]
  set net [[[$scan_input getInst] findITerm QN] getNet]
}
puts "edit: SI of [[$scan_input getInst] getName] left open, flop $::env(EDIT_DEPTH) of chain $::env(EDIT_CHAIN)"
$scan_input disconnect
write_verilog $::env(EDIT_OUT)
