# timing repair on global-route parasitics with each corner's own constraints: the flow's own repair here
# reads the written constraints, which give the fast corner the slow corner's derates, and padded hold
# with 26,369 buffers in run top_route_1
proc read_constraints {mode role} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $role
  unset_timing_derate
  read_sdc $::env(LLC_SDC_FILE)
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 1
estimate_parasitics -global_routing

# slew and load with scan_en free, so that the hops of the scan chains are repaired too; with it held at 0
# the scan inputs' arcs are off and their nets kept up to 700 ps of slew in run top_route_1
set ::env(SCAN_EN_FREE) 1
read_constraints func slow
repair_design
unset ::env(SCAN_EN_FREE)

# setup, then hold with the aged clock cells of the fast corner, then setup where the hold cells took it
read_constraints func slow
repair_timing -setup -setup_margin 0 -repair_tns 100
read_constraints func_aged fast
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_constraints func slow
repair_timing -setup -setup_margin 0 -repair_tns 100

# slew and load once more with scan_en free: the setup repairs rebuffered nets that also feed scan
# enables, and left 5,729 SE pins over the slew limit in run top_route_2
set ::env(SCAN_EN_FREE) 1
read_constraints func slow
repair_design
unset ::env(SCAN_EN_FREE)

# the repairs took the buffer off mesh_rsp_ready in run top_route_1: every switching input gets its own
# again, kept from later repairs
source [file join [file dirname [file dirname [file normalize [info script]]]] common port_buffers.tcl]
llc_buffer_input_ports BUFx2_ASAP7_75t_R

# the changed nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the repairs' new nets had no global routes when slew was last repaired, so their estimates were short:
# in run top_route_4 the routed layout held 6,202 scan-enable pins over the slew limit where that repair
# had seen 37 violations. Slew is repaired once more on the routed estimates, with a margin for the
# detailed routes, and the changed nets are routed again
set ::env(SCAN_EN_FREE) 1
read_constraints func slow
global_route -start_incremental
repair_design -slew_margin 20
detailed_placement
global_route -end_incremental
unset ::env(SCAN_EN_FREE)
read_constraints func slow
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
