lassign $argv kit_dir project_models out_dir
file mkdir $out_dir

# cells modelled by the project replace the kit's
set replaced {}
foreach path [glob -directory $project_models *.v] {
    lappend replaced [file rootname [file tail $path]]
}

# the kit ships RVT models only, so the LVT and SLVT cells are the same models under their own names
# empty.v gives the physical cells (taps, fillers, decaps) that a netlist may keep
foreach path [lsort [glob -directory $kit_dir asap7sc7p5t_*_RVT_*.v empty.v]] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach flavour {R L SL} {
        set cells [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
        foreach cell $replaced {
            regsub "module $cell \\(.*?\\nendmodule\\n" $cells "" cells
        }
        set name [string map [list _RVT_ _${flavour}VT_ empty.v empty_${flavour}VT.v] [file tail $path]]
        set channel [open [file join $out_dir $name] w]
        puts -nonewline $channel $cells
        close $channel
    }
}
