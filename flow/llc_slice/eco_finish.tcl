# The layout tool's own closing of routed timing, as a stage of its own, on the database of the further
# ECO rounds. On run top_route_12 those rounds left 5 pins over the slew limit at SS and 2 at FF by this
# flow's extraction (8 at SS in the sign-off's electrical group), each round's route pushing other nets
# over the shadow-tag macros above the limit. Here the layout tool repairs slew, load and setup on
# extracted wires, first moves late long nets to faster layers, routes and extracts again after each
# round, and undoes a round that loses more than it gains (llc_close_routed_timing, four rounds, setup
# towards 20 ps). Before that, a repeater goes on the clock trunk's last hop; after it, drivers of the
# pins still over the aim become SLVT, and a buffer at the far end of a long net over the macros that
# only drives a neighbour becomes a lighter one. After fill, the top's taps take the banks' tap master
# where there is room, and the die's empty row lines in the channel get rows with no cell.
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

# The trunk's last station, in the north channel, drives both side roots at the band's middle over
# about 120 um of M7. On the layout of run top_route_13 the roots' inputs read 58.9 ps of slew by this
# flow's extraction and 65.4 ps by the sign-off's, against the clock limit of 60 ps (its wide rule is
# not laid on M6 and M7). A repeater of the trunk's master in the band's top rows, above the roots,
# splits that wire into about 80 and 40 um. It is placed, legalized with every other cell held, and its
# two nets are routed before the repair, which then times the tree through it.
proc eco_finish_band_entry {} {
  set station [$::block findInst clk_trunk_station]
  set roots [list [$::block findInst clk_trunk_west_root] [$::block findInst clk_trunk_east_root]]
  if {$station eq "NULL" || "NULL" in $roots} {
    error "eco finish: the trunk's station or a side root is missing"
  }
  if {[$::block findInst clk_trunk_band_entry] ne "NULL"} {
    error "eco finish: the database already holds clk_trunk_band_entry"
  }
  set station_net [[$station findITerm Y] getNet]
  lassign [$station getLocation] x station_y
  lassign [[lindex $roots 0] getLocation] - root_y
  set top_row ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] > $root_y && [$box yMin] < $station_y
        && ![string match channel_row* [$row getName]] && ($top_row eq "" || [$box yMin] > [lindex $top_row 0])} {
      set top_row [list [$box yMin] [$box dy]]
    }
  }
  if {$top_row eq ""} {
    error "eco finish: no band row between the station and the roots"
  }
  lassign $top_row row_y row_height
  set y [expr {$row_y - 4 * $row_height}]

  global_route -start_incremental
  set inst [odb::dbInst_create $::block [$station getMaster] clk_trunk_band_entry]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set held_net [$station_net isDoNotTouch]
  $station_net setDoNotTouch 0
  [$inst findITerm A] connect $station_net
  set entry_net [odb::dbNet_create $::block clk_trunk_band_entry_out]
  $entry_net setSigType CLOCK
  [$inst findITerm Y] connect $entry_net
  foreach root $roots {
    set held [$root isDoNotTouch]
    $root setDoNotTouch 0
    set pin [$root findITerm A]
    $pin disconnect
    $pin connect $entry_net
    $root setDoNotTouch $held
  }
  $station_net setDoNotTouch $held_net
  if {[$station_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$station_net getWire]
  }

  # legalized with every other cell held where it is
  set locked {}
  foreach other [$::block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  $entry_net setNonDefaultRule [$station_net getNonDefaultRule]
  llc_net_layers [list $station_net $entry_net] $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_touch [get_nets [$entry_net getName]]
  lassign [$inst getLocation] px py
  puts [format "eco finish band entry: clk_trunk_band_entry at %.2f %.2f, %.1f um below the station and %.1f um above the roots" \
    [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {($station_y - $py) / 1000.0}] [expr {($py - $root_y) / 1000.0}]]

  global_route -end_incremental
  set ::all_args [list -output_drc $::drc_report -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5]
  eco_detailed_route
}
set drc_report $report_dir/5_route_drc.rpt
eco_step band_entry {
  eco_finish_band_entry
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
source $::env(LLC_ROUTED_TIMING_TCL)
eco_step close_routed_timing {
  llc_close_routed_timing 4 20 0 $::env(ECO_RC_RULES) $drc_report
}

# Pins that the repair leaves over its aim. On the layout of run top_route_13 the sign-off read the
# slews of most such pins within 1 % of this flow's extraction, but 8 to 12 % higher on three long nets
# in the channel between the banks and over the shadow-tag macros (103.0, 102.1 and 101.8 ps against
# 93.3, 94.7 and 90.9 ps): both extractions give the same resistance and capacitance, but the
# sign-off's puts more of the capacitance downstream. So the drivers of the pins still over the aim are
# made stronger where that needs no new route: a cell of RVT or LVT becomes its SLVT twin, which has
# the same footprint and pins (on that layout the two drivers of RVT went from 102.1 and 101.8 ps to
# 86.3 and 83.2 ps by the sign-off's extraction). The trunk's clock buffers keep their threshold, since
# that moves the tree's arrivals. A net whose driver is already SLVT and whose wire detours, more than
# a quarter over its pins' box, with over 20 um on M2 and M3, whose resistance is two to three times
# that of M6 and M7, is routed again, held to that length: on that layout the net into wire238706/A ran
# 126 um of wire, 27 um of it on M2 and M3, for a box of 77 um. Routing again every detoured net over
# the aim (six there) pushed a neighbour over the macros into a detour of its own (net157374, 165.6 um
# of wire for a box of 79.4 um, 146.6 ps), and three such passes left 164.7 ps.
proc eco_finish_residual {aim reroute} {
  eco_extract
  eco_constraints func slow 1
  set_max_transition $aim [current_design]
  eco_slew_misses residual slow
  set swapped {}
  set rerouted {}
  set left {}
  foreach pin $::eco_pins(residual,slow) {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco finish: no pin $pin in the database"
    }
    set net [$iterm getNet]
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
      lappend left $pin
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $swapped [$inst getName]] >= 0 || [lsearch -exact $rerouted [$net getName]] >= 0} {
      continue
    }
    if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> base vt]} {
      set twin [[ord::get_db] findMaster ${base}SL]
      if {$twin eq "NULL"} {
        lappend left $pin
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {![$inst swapMaster $twin]} {
        error "eco finish: [$inst getName] could not become ${base}SL"
      }
      $inst setDoNotTouch $held
      lappend swapped [$inst getName]
      puts "eco finish residual: [$inst getName] $master to ${base}SL for $pin"
      continue
    }
    set length 0
    set thin 0
    if {[$net getWire] ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {![$shape isVia]} {
          set piece [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
          incr length $piece
          if {[[$shape getTechLayer] getName] in {M2 M3}} {
            incr thin $piece
          }
        }
      }
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / 1000.0}]
    set length [expr {$length / 1000.0}]
    set thin [expr {$thin / 1000.0}]
    if {$reroute && $span > 20 && $length > 1.25 * $span && $thin > 20} {
      if {[llength $rerouted] == 0} {
        global_route -start_incremental
      }
      llc_net_max_length $net [expr {1.25 * $span}]
      eco_replan $net
      lappend rerouted [$net getName]
      puts [format "eco finish residual: %s (%.1f um of wire, %.1f um of it on M2 and M3, for a box of %.1f um) routed again for %s" \
        [$net getName] $length $thin $span $pin]
    } else {
      lappend left $pin
    }
  }
  if {[llength $rerouted] > 0} {
    global_route -end_incremental
    set ::all_args [list -output_drc $::drc_report -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5]
    eco_detailed_route
    for {set retry 1} {$retry <= 2 && [eco_violation_count $::drc_report] > 0} {incr retry} {
      set nets [eco_violation_nets $::drc_report]
      puts "eco finish residual: [eco_violation_count $::drc_report] violations left, the wires of [llength $nets] nets taken off"
      foreach violation_net $nets {
        if {[$violation_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$violation_net getWire]
        }
      }
      eco_detailed_route
    }
  }
  puts "eco finish residual: [llength $swapped] drivers to SLVT, [llength $rerouted] nets routed again,\
    [llength $left] pins left as they are: $left"
  return [llength $rerouted]
}
# Routing nets again is left off (the second argument): on this layout, with the repeater of the band's
# entry, routing the two nets that it picked pushed others over the macros into detours, four pins up to
# 138.0 ps; the closing run again on them, with four more rounds and SLVT drivers after them, still left
# one at 108.2 ps (a net of 134 um of wire for a box of 78 um, new in those rounds). The code stays for
# a layout with fewer nets over the macros.
eco_step residual {
  set rerouted [eco_finish_residual $slew_aim 0]
}
if {$rerouted > 0} {
  eco_constraints func slow 0
  set_max_transition $slew_aim [current_design]
  set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $bank_extra_uncertainty}] [get_pins u_bank*/clk]
  eco_step close_routed_timing_again {
    llc_close_routed_timing 4 20 0 $::env(ECO_RC_RULES) $drc_report
  }
  eco_step residual_again {
    eco_finish_residual $slew_aim 0
  }
}

# A pin still over the aim whose driver is already SLVT, at the far end of a long net over the macros,
# is often the input of a buffer that only drives a neighbour a micron or two away. The pin's own
# capacitance then sits behind the whole wire's resistance. On the layout of run top_route_14 the net
# into wire238706/A (BUFx12f, 2.18 fF) read 103.2 ps by the sign-off's extraction; timed on those same
# parasitics, that buffer as BUFx8 (0.80 fF) reads 94.6 ps. So such a buffer, whose output net holds at
# most 10 um of wire, becomes the buffer of its threshold voltage with the least input capacitance whose
# outline is no wider and whose input pin covers the old pin's shapes at the same origin, so that the
# long net's wire still lands on it; only the short output net is routed again.
proc eco_pin_boxes {master name} {
  set boxes {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
proc eco_pin_covers {new_boxes old_boxes} {
  foreach old $old_boxes {
    lassign $old layer x0 y0 x1 y1
    set inside 0
    foreach box $new_boxes {
      lassign $box new_layer nx0 ny0 nx1 ny1
      if {$new_layer eq $layer && $nx0 <= $x0 && $ny0 <= $y0 && $nx1 >= $x1 && $ny1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}
proc eco_wire_length {net} {
  set length 0
  if {[$net getWire] ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      }
    }
  }
  return [expr {$length / 1000.0}]
}
# the input capacitance of a buffer's pin A in the slow corner's library, which is read first
proc eco_input_cap {name} {
  set cell [lindex [get_lib_cells */$name] 0]
  if {$cell eq ""} {
    error "eco finish: no library cell $name"
  }
  return [get_property [lindex [get_lib_pins -of_objects $cell -filter "name == A"] 0] capacitance]
}
proc eco_finish_light_loads {aim} {
  eco_constraints func slow 1
  set_max_transition $aim [current_design]
  eco_slew_misses light slow
  set changed {}
  set left {}
  foreach pin $::eco_pins(light,slow) {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco finish: no pin $pin in the database"
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set net [$iterm getNet]
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    set output [$inst findITerm Y]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [$inst isDoNotTouch]
        || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]
        || ![string match *_ASAP7_75t_SL [[[$driver getInst] getMaster] getName]]
        || [[$iterm getMTerm] getName] ne "A" || $output eq "NULL" || [$output getNet] eq "NULL"
        || [eco_wire_length [$output getNet]] > 10} {
      lappend left $pin
      continue
    }
    set old_boxes [eco_pin_boxes $master A]
    set best NULL
    set best_cap [eco_input_cap [$master getName]]
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {![regexp "^BUFx\\d+f?_ASAP7_75t_$vt\$" [$candidate getName]] || [$candidate getWidth] > [$master getWidth]
            || ![eco_pin_covers [eco_pin_boxes $candidate A] $old_boxes]} {
          continue
        }
        set cap [eco_input_cap [$candidate getName]]
        if {$cap < $best_cap} {
          set best $candidate
          set best_cap $cap
        }
      }
    }
    if {$best eq "NULL"} {
      lappend left $pin
      continue
    }
    if {[llength $changed] == 0} {
      global_route -start_incremental
    }
    set old_name [$master getName]
    if {![$inst swapMaster $best]} {
      error "eco finish: [$inst getName] could not become [$best getName]"
    }
    eco_replan [$output getNet]
    lappend changed [$inst getName]
    puts [format "eco finish light load: %s %s to %s (input %.2f fF) for %s" [$inst getName] $old_name [$best getName] $best_cap $pin]
  }
  if {[llength $changed] > 0} {
    global_route -end_incremental
    set ::all_args [list -output_drc $::drc_report -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5]
    eco_detailed_route
    eco_extract
  }
  puts "eco finish light loads: [llength $changed] buffers lighter, [llength $left] pins left as they are: $left"
}
eco_step light_loads {
  eco_finish_light_loads $slew_aim
}

# the trunk passes of the flow's route, fill, and a check of the whole route
eco_step trunk {
  source [file join $::flow_dir llc_slice route_trunk.tcl]
}
check_antennas

# The top's taps become the banks' tap master, TAPCELL_WITH_FILLER, one site wider, where the site to
# their right or, shifted by one site, to their left is free before fill; the others keep the top's
# master. Both masters hold the same n-tap and rails. The sign-off command's lvs item, at version
# 1.6d, counts as taps only cells of a tap master that the top itself places, so with the top's master
# alone it found none of the banks' 9,055 taps each and listed 7,240 of their n-wells as untapped on
# run top_route_14, while the banks' own sign-off finds every n-well tapped; a probe top built with the
# banks' master passed that item (run tap_probe).
proc eco_finish_tap_master {} {
  set wide [[ord::get_db] findMaster TAPCELL_WITH_FILLER_ASAP7_75t_R]
  if {$wide eq "NULL"} {
    error "eco finish: no master TAPCELL_WITH_FILLER_ASAP7_75t_R"
  }
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set extra [expr {[$wide getWidth] - [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]}]
  if {$extra != $site_width} {
    error "eco finish: the banks' tap master is not one site wider than the top's"
  }
  # cells and rows by row line
  set taken [dict create]
  set taps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
      lappend taps $inst
    }
  }
  set spans [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set right 0
  set left 0
  set kept 0
  foreach tap $taps {
    set box [$tap getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set row_x0 ""
    foreach span [dict get $spans $y] {
      if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
        lassign $span row_x0 row_x1
      }
    }
    if {$row_x0 eq ""} {
      error "eco finish: tap [$tap getName] stands on no row"
    }
    set right_free [expr {$x1 + $extra <= $row_x1}]
    set left_free [expr {$x0 - $extra >= $row_x0}]
    foreach cell [dict get $taken $y] {
      lassign $cell cx0 cx1
      if {$cx0 < $x1 + $extra && $cx1 > $x1} {
        set right_free 0
      }
      if {$cx1 > $x0 - $extra && $cx0 < $x0} {
        set left_free 0
      }
    }
    if {!$right_free && !$left_free} {
      incr kept
      continue
    }
    set status [$tap getPlacementStatus]
    $tap setPlacementStatus PLACED
    if {$right_free} {
      incr right
      set nx0 $x0
    } else {
      incr left
      set nx0 [expr {$x0 - $extra}]
    }
    # the master keeps the origin, which lies on the right for the row ends' rotated taps, so the
    # lower left corner is set again
    if {![$tap swapMaster $wide]} {
      error "eco finish: tap [$tap getName] could not become TAPCELL_WITH_FILLER_ASAP7_75t_R"
    }
    $tap setLocation $nx0 $y
    $tap setPlacementStatus $status
    dict lappend taken $y [list $nx0 [expr {$nx0 + [$wide getWidth]}]]
  }
  puts "eco finish taps: [expr {$right + $left}] of [llength $taps] taps to TAPCELL_WITH_FILLER ($right widened to the right,\
    $left to the left), $kept with no free site beside them kept"
}
eco_step tap_master {
  eco_finish_tap_master
}
filler_placement $::fill_masters
global_connect
check_placement

# Rows on the die's empty row lines, in the channel between the banks' columns, where the channel's own
# rows stand only at its ends and stations. They hold no cell. The placement check of the timer that the
# sign-off command runs, at version 1.6d, stops with a range error on a fence member above whole row
# lines of the die that hold no row (on the routed top, clk_trunk_entry on line 2179, with rows on 647
# lines of 2,184; the case placement_fence_row_gap reproduces it, and passes with rows on the gap's
# lines beside the fence). The rows are added after fill, so that no cell is put on them.
proc eco_finish_gap_rows {} {
  set lines [dict create]
  set x0 ""
  set x1 ""
  set orients [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    dict set lines [$box yMin] 1
    if {[string match channel_row* [$row getName]]} {
      if {$x0 eq "" || [$box xMin] < $x0} {
        set x0 [$box xMin]
      }
      if {$x1 eq "" || [$box xMax] > $x1} {
        set x1 [$box xMax]
      }
      dict set orients [expr {([$box yMin] / [$site getHeight]) % 2}] [$row getOrient]
    }
  }
  if {$x0 eq "" || [dict size $orients] != 2} {
    error "eco finish: the channel's rows give no span and orientation for the empty lines"
  }
  set width [$site getWidth]
  set height [$site getHeight]
  set count [expr {($x1 - $x0) / $width}]
  foreach macro [$::block getInsts] {
    if {[[$macro getMaster] isBlock]} {
      set box [$macro getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        set blocked([$macro getName]) [list [$box yMin] [$box yMax]]
      }
    }
  }
  # between the lowest and the highest row, so that the rows' outline stays as it is
  set lowest [tcl::mathfunc::min {*}[dict keys $lines]]
  set highest [tcl::mathfunc::max {*}[dict keys $lines]]
  set added 0
  for {set y $lowest} {$y < $highest} {incr y $height} {
    if {[dict exists $lines $y]} {
      continue
    }
    foreach {name span} [array get blocked] {
      if {[lindex $span 0] < $y + $height && [lindex $span 1] > $y} {
        error "eco finish: the empty line at [expr {$y / 1000.0}] um meets $name in the channel"
      }
    }
    odb::dbRow_create $::block channel_gap_row_$added $site $x0 $y [dict get $orients [expr {($y / $height) % 2}]] \
      HORIZONTAL $count $width
    incr added
  }
  puts "eco finish rows: $added empty rows of $count sites on the lines that held no row, from\
    [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um, between the rows at [expr {$lowest / 1000.0}] and\
    [expr {$highest / 1000.0}] um"
}
eco_step gap_rows {
  eco_finish_gap_rows
}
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
