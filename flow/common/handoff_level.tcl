read_db $::env(HANDOFF_ODB)
set level $::env(HANDOFF_LEVEL)
set block [ord::get_db_block]

# physical-only masters by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
set removed {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
        dict incr removed $name
    }
}
if {![dict size $removed]} {
    error "no fill, decap or tap cells in $::env(HANDOFF_ODB), so it is not a final database"
}
dict for {name count} $removed {
    puts "physical-only $name $count"
}

# netlists
write_verilog $::env(HANDOFF_NETLIST_DIR)/${level}_physical.v
write_verilog -remove_cells [dict keys $removed] $::env(HANDOFF_NETLIST_DIR)/${level}.v

# parasitics
# the rules hold one process model, so the extraction is written once and copied to each corner's name
# by the make target
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        incr routed
    }
}
if {!$routed} {
    error "$::env(HANDOFF_ODB) has no routed wires to extract"
}
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "nets with routed wires: $routed"
