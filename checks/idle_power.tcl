foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# a level without routed signal nets, or whose extraction stops on faults of the layout, is given
# estimated wires, and the verdict then fails
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
    }
}

set parasitics estimated
if {$routed > 0} {
    if {[catch {extract_parasitics -ext_model_file $::env(POWER_RC_RULES)} message]} {
        puts "extraction failed: $message"
    } else {
        write_spef $::env(POWER_SPEF)
        read_spef $::env(POWER_SPEF)
        set parasitics extracted
    }
}
if {$parasitics eq "estimated"} {
    estimate_parasitics -placement
}

# activity of one instance in one window
# the dump spans the window alone, so its own start and end give the duration
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_DUMP)
with_output_to_variable annotation {
    report_activity_annotation
}
set annotated 0
set pins 0
foreach {source count} $annotation {
    if {$source eq "vcd"} {
        set annotated $count
    }
    incr pins $count
}

# standard cells are the sequential, combinational and clock groups; macros are reported apart
with_output_to_variable report {
    report_power -digits 6
}
set cells {0.0 0.0 0.0}
foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
        error "report_power gave no $group line"
    }
    if {$group eq "Macro"} {
        set macros [format %.4f [expr {$total * 1e3}]]
        continue
    }
    set cells [lmap sum $cells part [list $internal $switching $leakage] {expr {$sum + $part}}]
}
set cells [lmap part $cells {format %.4f [expr {$part * 1e3}]}]

set result [open $::env(POWER_RESULT) w]
puts $result "$::env(POWER_WINDOW) $::env(POWER_LEVEL) $::env(POWER_SCOPE) $parasitics [join $cells] $macros $annotated $pins"
close $result
