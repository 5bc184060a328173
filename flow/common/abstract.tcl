foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed block is extracted and timed through its own clock tree, a placed one on estimates and ideal clocks
if {[info exists ::env(ABSTRACT_RC_RULES)]} {
    extract_parasitics -ext_model_file $::env(ABSTRACT_RC_RULES)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# the top's own derates apply to the view's arcs, so the view carries none
unset_timing_derate

# the view counts from the clock pin, without source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(ABSTRACT_LIBRARY) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
