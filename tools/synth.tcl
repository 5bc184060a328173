# gatesyn tools/synth.tcl, settings from the environment that tools/flow.mk exports

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set lib_dir $::env(SYNTH_LIB_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# slow corner, rvt and lvt ahead of slvt, macros last
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries {*}[lsort [glob -directory $lib_dir asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach macro $::env(SYNTH_MACROS) {
    lappend libraries [file join $lib_dir $macro.lib]
}
read_liberty $libraries

# flops without a scan twin, clock gates other than lvt, and what the platform bars
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}

# the request queue and fill buffer are built from flops, not left as memories
set_memory_limit 65536

read_rtl -top $top {*}$::env(SYNTH_RTL)

# registers
# keep every register of the text before the outline is frozen, so the rtl check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register groups gated by their load enables
# the gates' test enable is tied low here and joined to scan_en with the scan flops in the floorplan
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8

read_sdc -read_dir /opt/signoff -read_dir $::env(LLC_DERATE_DIR) $::env(SYNTH_SDC)

synthesize -stages [file join $out_dir stages]
write_hints [file join $out_dir hints]

report_results > [file join $out_dir synth_results.txt]
report_cell_usage > [file join $out_dir synth_cells.txt]
report_checks -path_count 20 > [file join $out_dir synth_checks.txt]
write_netlist [file join $out_dir $top.v]

# slvt share of the cells
set netlist [open [file join $out_dir $top.v]]
set total 0
set slvt 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s} $line -> cell flavour]} {
        incr total
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
}
close $netlist
set share [expr {$total ? 100.0 * $slvt / $total : 0}]
puts [format "slvt share %.1f%% of %d cells" $share $total]
if {$share > 25.0} {
    puts stderr [format "slvt share %.1f%% is over the 25%% cap" $share]
    exit 1
}
