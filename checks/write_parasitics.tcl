foreach lib $::env(PARASITICS_LIBS) {
    read_liberty $lib
}
read_db $::env(PARASITICS_ODB)
write_verilog $::env(PARASITICS_NETLIST)

set spef $::env(PARASITICS_SPEF)
set from $::env(PARASITICS_FROM)
if {$from ni {extract extract_over_faults estimate}} {
    error "PARASITICS_FROM must be extract, extract_over_faults or estimate, not '$from'"
}
set routed 0
foreach net [[[[ord::get_db] getChip] getBlock] getNets] {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        incr routed
    }
}
puts "nets with routed wires: $routed"

if {$from eq "estimate"} {
    # a layout without routes gets wires estimated from the placement, and the origin file marks them so that
    # no timing check passes on this file
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    set origin estimated
} elseif {!$routed} {
    error "$::env(PARASITICS_ODB) has no routed wires to extract"
} elseif {$from eq "extract_over_faults"} {
    # opens and shorts are kept in the result, and the origin file marks it so that no timing check passes on it
    extract_parasitics -ext_model_file $::env(PARASITICS_RULES) -allow_connection_faults
    write_spef $spef
    set origin extracted_over_faults
} else {
    extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
    write_spef $spef
    set origin extracted
}

set channel [open $spef.origin w]
puts $channel "$origin from $::env(PARASITICS_ODB)"
close $channel
puts "parasitics $origin written to $spef"
