source [file join [file dirname [info script]] partition_trunk.tcl]

# port budgets count from the built tree, so the constraints are read again
proc read_constraints {mode role} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $role
  unset_timing_derate
  read_sdc $::env(LLC_SDC_FILE)
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 1
estimate_parasitics -placement

# the top's tree brought level with the banks', read without derates as the insertion delay is
read_constraints func slow
source [file join [file dirname [info script]] clock_balance.tcl]

# setup with both scan controls at 0
read_constraints func slow
repair_timing_helper -setup

# hold with the aged clock cells of the fast corner, and with scan_en free so that the shift paths are
# padded too; scan_mode stays at 0
read_constraints func_aged fast
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

# setup again where the hold cells took it, and both scan controls at 0 for the steps after
read_constraints func slow
repair_timing_helper -setup
detailed_placement
