foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the chip's own derates apply to the view's arcs, so the view carries none
unset_timing_derate

# the view counts from the clock pin, without source latency
set_clock_latency -source 0 [all_clocks]

# inputs that drive nothing carry no check in the view, and the view's check excuses only these
if {[info exists ::env(HANDOFF_UNLOADED)]} {
    set channel [open $::env(HANDOFF_UNLOADED) w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
            puts $channel [$bterm getName]
        }
    }
    close $channel
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
