# The layout tool's own closing of routed timing, for flow/llc_slice/eco_finish.tcl: repair_routed_timing
# repairs slew, load and setup on extracted wires, first routes late long nets again on faster layers,
# routes and extracts after each round, and undoes a round that loses more than it gains. Hold is left
# to the caller; cells are not moved and buffers are not taken out, so that hold cells and the clock tree
# stay.
proc llc_close_routed_timing {rounds setup_margin slew_margin rules drc_report} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $rules] \
    -repair_args [list -skip_buffer_removal -skip_cell_moves] \
    -design_args [list -slew_margin $slew_margin] \
    -route_args [list -output_drc $drc_report -droute_end_iter 20 -verbose 1]
}
