# The layout tool's own closing of routed timing, as a stage of its own, on the database of the further
# ECO rounds. On run top_route_12 those rounds left 5 pins over the slew limit at SS and 2 at FF by this
# flow's extraction (8 at SS in the sign-off's electrical group), each round's route pushing other nets
# over the shadow-tag macros above the limit. Here the layout tool repairs slew, load and setup on
# extracted wires, first moves late long nets to faster layers, routes and extracts again after each
# round, and undoes a round that loses more than it gains (llc_close_routed_timing, four rounds, setup
# towards 20 ps).
#
# The ECO stage's script is read in three parts, as the further rounds read it: its procedures and
# loading, its extraction and reports of the layout and the routing set-up, and its hold repair, write
# and summary.
set eco_script [file join [file dirname [file normalize [info script]]] eco.tcl]
set channel [open $eco_script]
set eco_text [read $channel]
close $channel
proc eco_part {text from to} {
  set start [expr {$from eq "" ? 0 : [string first $from $text]}]
  set end [expr {$to eq "" ? [string length $text] : [string first $to $text]}]
  if {$start < 0 || $end < 0 || $end <= $start} {
    error "eco finish: the ECO stage's script has no part from '$from' to '$to'"
  }
  return [string range $text $start [expr {$end - 1}]]
}
set eco_head [eco_part $eco_text "" "\n# misses and timing on the routed layout\n"]
set eco_setup [eco_part $eco_text "\n# misses and timing on the routed layout\n" "\n# The trunk's last station"]
set eco_tail [eco_part $eco_text "\nset timing_after \[eco_timing_report after\]\n" ""]
eval $eco_head
eval $eco_setup

# Paths into the banks are timed here on the bank's views. On run top_route_12 the worst of them,
# u_fill_steer.bank_fill_data[92] into u_bank2, read +25.3 ps at SS on the views and -8.0 ps in the
# flat timing of both netlists, which runs through the bank's own input and hold buffers. So the repair
# sees 35 ps more setup uncertainty at the banks' clock pins. Uncertainty on a pin replaces that of
# its clock, so the pins get the constraints' 30 ps of clk and the 35 ps on top.
set clock_setup_uncertainty 30
set bank_extra_uncertainty 35
set channel [open $::env(ECO_SDC)]
set sdc_text [read $channel]
close $channel
if {![regexp -line "^set_clock_uncertainty -setup $clock_setup_uncertainty \\\[get_clocks clk\\\]\$" $sdc_text]} {
  error "eco finish: the constraints do not give clk $clock_setup_uncertainty ps of setup uncertainty"
}

# Setup in the functional mode at SS, with scan_en held as in the ECO's setup repairs. The repair aims
# at 88 ps of slew on every pin, against the limit of 100 ps: on run top_route_12 the sign-off's
# electrical group found 8 pins over the limit at SS where this flow's extraction found 5, and on the
# first try of run top_route_13, whose repair kept 10 % of the limit in hand, it found 3 at SS, up to
# 102.1 ps, where this flow's extraction found none. A margin of 15 % given to the repair changed no
# repair at all, so the aim is set as a limit of this session. Four rounds are allowed.
set slew_aim 88
eco_constraints func slow 0
set_max_transition $slew_aim [current_design]
set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $bank_extra_uncertainty}] [get_pins u_bank*/clk]
puts "eco finish: $bank_extra_uncertainty ps more setup uncertainty at [llength [get_pins u_bank*/clk]] bank clock pins"
set drc_report $report_dir/5_route_drc.rpt
source $::env(LLC_ROUTED_TIMING_TCL)
eco_step close_routed_timing {
  llc_close_routed_timing 4 20 0 $::env(ECO_RC_RULES) $drc_report
}

# the trunk passes of the flow's route, fill, and a check of the whole route
eco_step trunk {
  source [file join $::flow_dir llc_slice route_trunk.tcl]
}
check_antennas
filler_placement $::fill_masters
global_connect
check_placement
eco_step check_route {
  drt::check_drc -output_file $drc_report
}
set violations [route_violations $drc_report]
eco_step extract_finish {
  eco_extract [expr {$violations > 0}]
}
set slew_after [eco_slew_report finish]
set timing_round [eco_timing_report finish]

eval $eco_tail
