foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed block is extracted and timed through its own clock tree, a placed one on estimates and ideal clocks
if {[info exists ::env(ABSTRACT_RC_RULES)]} {
    # the timer sees the extracted wires only once they come back through a parasitics file
    extract_parasitics -ext_model_file $::env(ABSTRACT_RC_RULES)
    set spef [file rootname $::env(ABSTRACT_LIB)].spef
    write_spef $spef
    read_spef $spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# the top's own derates apply to the view's arcs, so the view carries none
unset_timing_derate

# the view counts from the clock pin, without source latency
set_clock_latency -source 0 [all_clocks]

# the registers' mean clock arrival from the clock pin, which the top's tree is balanced against
if {[info exists ::env(ABSTRACT_LATENCY)]} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set channel [open $::env(ABSTRACT_LATENCY) w]
    puts $channel [format "%.1f" [expr {$total / $count}]]
    close $channel
    puts [format "register clock latency %.1f ps mean over %d registers" [expr {$total / $count}] $count]
}

write_timing_model -library_name $::env(ABSTRACT_LIBRARY) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
