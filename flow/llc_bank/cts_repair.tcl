set block [ord::get_db_block]

# the pin drives the bank gate straight: every register but the reset register sits behind
# the gate, so the buffers that the tree builder puts ahead of it only add latency
set clock_net [[$block findBTerm [get_full_name [get_property [get_clocks clk] sources]]] getNet]
set ahead {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend ahead $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $net ne $clock_net} {
      $sink disconnect
      $sink connect $clock_net
      puts "[$inst getName] on [$clock_net getName]"
    }
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst $ahead {
    if {[$inst isValid] == 0} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach sink [$output getITerms] {
      if {[$sink isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set ahead [lsearch -all -inline -not -exact $ahead $inst]
      set removed 1
    }
  }
}

detailed_placement

# port budgets count from the built tree, so the constraints are read again
proc read_constraints {mode role} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $role
  unset_timing_derate
  read_sdc $::env(LLC_SDC_FILE)
  set_propagated_clock [all_clocks]
}
set ::clock_tree_built 1
estimate_parasitics -placement

# setup with ten-year aging at the slow corner
read_constraints func slow
repair_timing_helper -setup

# hold at both corners with the aged clock cells of the fast corner
read_constraints func_aged fast
repair_timing_helper -hold

# setup again where the hold cells took it
read_constraints func slow
repair_timing_helper -setup

# the repairs took some port buffers out: every switching input gets its own again, kept from later repairs
source [file join [file dirname [file dirname [file normalize [info script]]]] common port_buffers.tcl]
llc_buffer_input_ports BUFx2_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
