foreach lef $::env(EDIT_LEFS) {
  read_lef $lef
}
foreach netlist $::env(EDIT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(EDIT_TOP)
set block [ord::get_db_block]

# the test enable of the first clock gate that drives scan flops is tied low
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set flops 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops > 0 } {
    break
  }
}
set test_enable [$inst findITerm SE]
$test_enable disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] edit_tie_low]
set low [odb::dbNet_create $block edit_tie_low_net]
[$tie findITerm L] connect $low
$test_enable connect $low
puts "edit: SE of [$inst getName] tied low, $flops scan flops on its clock"
write_verilog $::env(EDIT_OUT)
