# libraries
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
# a partition timed from its view instead of its netlist
set view_libraries {}
if {[info exists ::env(TIMING_BLOCK_LIBS)]} {
    set cell_libraries [lmap library [get_libs *] { get_name $library }]
    foreach lib $::env(TIMING_BLOCK_LIBS) {
        if {![file readable $lib]} {
            error "no partition view $lib"
        }
        read_liberty $lib
    }
    foreach library [get_libs *] {
        if {[get_name $library] ni $cell_libraries} {
            lappend view_libraries [get_name $library]
        }
    }
}

# netlists
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TIMING_TOP)

# cells without timing
# fill, decap and tap cells have no Liberty and link as empty boxes. any other cell that does is an error,
# because its paths would drop out of the analysis without a message. the timer names a missing
# Liberty cell NULL
set boxed {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] ni {"" NULL}} continue
    set master [get_property $cell ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    dict incr boxed $master
}
if {[dict size $boxed]} {
    error "cells without a Liberty view: $boxed"
}

set view_instances {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} continue
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell ni {"" NULL} && [lindex [split [get_full_name $lib_cell] /] 0] in $view_libraries} {
        lappend view_instances $cell
    }
}
if {[llength $view_libraries] && ![llength $view_instances]} {
    error "no instance is timed from the partition views $view_libraries"
}

# parasitics
# each file has an origin file beside it, written with it, that says whether it was extracted cleanly,
# extracted over layout faults or estimated
proc parasitics_origin {spef} {
    if {![file readable $spef]} {
        error "no parasitics file $spef"
    }
    if {![file readable $spef.origin]} {
        error "no origin file beside $spef"
    }
    set channel [open $spef.origin]
    set origin [lindex [read $channel] 0]
    close $channel
    if {$origin ni {extracted extracted_over_faults estimated}} {
        error "origin of $spef not understood: '$origin'"
    }
    return $origin
}

set parasitics {}
set origin [parasitics_origin $::env(TIMING_SPEF)]
read_spef $::env(TIMING_SPEF)
dict set parasitics $::env(TIMING_TOP) $origin
if {[info exists ::env(TIMING_BLOCK_SPEF)] && $::env(TIMING_BLOCK_SPEF) ne ""} {
    set origin [parasitics_origin $::env(TIMING_BLOCK_SPEF)]
    if {![llength $::env(TIMING_BLOCK_INSTANCES)]} {
        error "TIMING_BLOCK_SPEF is given without TIMING_BLOCK_INSTANCES"
    }
    foreach instance $::env(TIMING_BLOCK_INSTANCES) {
        read_spef -path $instance $::env(TIMING_BLOCK_SPEF)
        dict set parasitics $instance $origin
    }
}
dict for {level origin} $parasitics {
    puts "parasitics $level $origin"
}

# constraints
# port budgets are taken against the built tree, as sign-off takes them
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set mode $::env(SIGNOFF_MODE)
set role $::env(SIGNOFF_ROLE)
puts "design $::env(TIMING_TOP) mode $mode role $role derates $::env(LLC_DERATE_DIR)"
