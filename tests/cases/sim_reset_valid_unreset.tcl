foreach lef $::env(EDIT_LEFS) {
  read_lef $lef
}
foreach netlist $::env(EDIT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(EDIT_TOP)
set block [ord::get_db_block]

# the flop behind the port, through buffers and inverters
set net [[$block findBTerm $::env(EDIT_PORT)] getNet]
set flop NULL
while { $flop == "NULL" } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set master [[$driver getMaster] getName]
  if { [regexp {^(SDF|DFF)} $master] } {
    set flop $driver
  } elseif { [regexp {^(BUF|HB[0-9]|INV)} $master] } {
    set net [[$driver findITerm A] getNet]
  } else {
    error "$::env(EDIT_PORT) is driven by logic ($master [$driver getName]) before any flop"
  }
}

# the flop takes its own output, so reset never sets it
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "edit: [$flop getName] behind $::env(EDIT_PORT) takes its own output and no reset"
write_verilog $::env(EDIT_OUT)
