# tclsh constraints/derates.tcl LIBERTY_DIR OUT_DIR

lassign $argv liberty_dir out_dir
if {$liberty_dir eq "" || $out_dir eq ""} {
    puts stderr "usage: tclsh derates.tcl LIBERTY_DIR OUT_DIR"
    exit 2
}

proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# clock cells by function
set clock_cells {}
set standard_files [glob -nocomplain -directory $liberty_dir asap7sc7p5t_*_FF_nldm_*.lib*]
foreach path [lsort $standard_files] {
    if {[regexp {_SRAM_} $path]} continue
    set text [read_liberty_text $path]
    set cell ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell\s*:} $line]} {
            lappend clock_cells $cell
            set cell ""
        } elseif {$cell ne "" && [regexp {^\s*function\s*:\s*"\(?(!?)A\)?"\s*;} $line]} {
            lappend clock_cells $cell
            set cell ""
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
if {[llength $clock_cells] < 30 || ![llength [lsearch -all $clock_cells ICG*]]} {
    puts stderr "derates: found only [llength $clock_cells] clock cells in $liberty_dir"
    exit 1
}

# macros with a typical view alone
set typical_macros {}
foreach path [lsort [glob -nocomplain -directory $liberty_dir fake*.lib]] {
    if {[regexp {_(SS|FF|TT)[_.]} [file tail $path]]} continue
    foreach {all name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_liberty_text $path]] {
        lappend typical_macros $name
    }
}
set typical_macros [lsort -unique $typical_macros]
if {![llength $typical_macros]} {
    puts stderr "derates: no fakeram views in $liberty_dir"
    exit 1
}

proc patterns {names} {
    return [lmap name $names { string cat */ $name }]
}

file mkdir $out_dir
foreach mode {func func_aged shift shift_aged} {
    foreach role {slow typical fast} {
        set lines [list "# written by constraints/derates.tcl from $liberty_dir" ""]

        lappend lines "# on-chip variation"
        foreach kind {cell_delay net_delay} {
            lappend lines "set_timing_derate -early -$kind 0.950"
            lappend lines "set_timing_derate -late -$kind 1.050"
        }
        lappend lines ""

        if {$role eq "slow"} {
            lappend lines "# ten-year aging at the slow corner, 7% beyond on-chip variation"
            lappend lines "set_timing_derate -late -cell_delay 1.124"
            lappend lines ""
        } elseif {$role eq "fast" && [string match *_aged $mode]} {
            lappend lines "# aged clock cells at the fast corner, 4% beyond on-chip variation"
            lappend lines "set derate_clock_cells \[get_lib_cells -quiet {[patterns $clock_cells]}\]"
            lappend lines "set_timing_derate -late -clock -cell_delay 1.092 \$derate_clock_cells"
            lappend lines ""
        }

        # the macros' derates multiply with the others, since the typical view's margin stands beside the
        # variation and the aging that every other cell carries
        set macro_early 0.855
        set macro_late 1.155
        if {$role eq "slow"} {
            set macro_late 1.236
        }
        lappend lines "# macros with a typical view only"
        lappend lines "set derate_macros \[get_lib_cells -quiet {[patterns $typical_macros]}\]"
        lappend lines "if {\[llength \$derate_macros\]} {"
        lappend lines "    set_timing_derate -early -cell_delay $macro_early \$derate_macros"
        lappend lines "    set_timing_derate -late -cell_delay $macro_late \$derate_macros"
        lappend lines "}"

        set channel [open [file join $out_dir ${mode}_${role}.tcl] w]
        puts $channel [join $lines \n]
        close $channel
    }
}
puts "derates: [llength $clock_cells] clock cells, [llength $typical_macros] macros, written to $out_dir"
