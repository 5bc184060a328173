set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

proc eco_step {name script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "eco step %s: %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# libraries of both corners, with the bank's views
eco_step load {
  define_corners slow fast
  foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(ECO_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join $flow_dir common dont_use.tcl]
}
set block [ord::get_db_block]

# One mode and corner role at a time, since the derates apply to every corner of the session. With
# scan_en free its nets are timed and repaired; held, the figures are those of the functional mode.
# The port budgets count from the registers' mean clock arrival only once the tree is marked as built.
set ::clock_tree_built 1
proc eco_constraints {mode role scan_free} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $role
  if {$scan_free} {
    set ::env(SCAN_EN_FREE) 1
  } else {
    unset -nocomplain ::env(SCAN_EN_FREE)
  }
  unset_timing_derate
  unset_case_analysis [get_ports {scan_en scan_mode}]
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# the timer sees extracted wires only through a parasitics file, read here for each corner
proc eco_extract {{over_faults 0}} {
  if {$over_faults} {
    extract_parasitics -ext_model_file $::env(ECO_RC_RULES) -allow_connection_faults
  } else {
    extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
  }
  write_spef $::env(ECO_SPEF)
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}

# pins over their slew limit at one corner, from the timer's list of violators
proc eco_slew_misses {label corner} {
  set report $::report_dir/slew_${label}_$corner.rpt
  report_check_types -max_slew -violators -corner $corner > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count 0
  set scan_count 0
  set worst_slew 0.0
  set worst_pin none
  set ::eco_pins($label,$corner) {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      continue
    }
    incr count
    lappend ::eco_pins($label,$corner) $pin
    if {[string match */SE $pin]} {
      incr scan_count
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
  if {$count != [regexp -all {\(VIOLATED\)} $text]} {
    error "unread lines in $report"
  }
  puts [format "eco slew %s %s: %d pins over, %d of them scan enables, worst %.1f ps at %s" \
    $label $corner $count $scan_count $worst_slew $worst_pin]
  return [list $count $scan_count $worst_slew]
}

proc eco_slew_report {label} {
  eco_constraints func slow 1
  set misses [dict create]
  foreach corner {slow fast} {
    dict set misses $corner [eco_slew_misses $label $corner]
  }
  puts "eco load $label: [sta::max_capacitance_violation_count] pins over the capacitance limit,\
    [sta::max_fanout_violation_count] over the fanout limit"
  return $misses
}

proc eco_worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path at the $corner corner"
  }
  return $worst
}

# setup and hold in func with scan_en held at 0, each corner with its own derates, and hold at the
# fast corner with the aged clock cells
proc eco_timing_report {label} {
  set figures [dict create]
  foreach {mode role} {func slow func fast func_aged fast} {
    eco_constraints $mode $role 0
    dict set figures setup_${mode}_$role [eco_worst_slack max $role]
    dict set figures hold_${mode}_$role [eco_worst_slack min $role]
  }
  dict for {name slack} $figures {
    puts [format "eco timing %s %s: %.1f ps" $label $name $slack]
  }
  return $figures
}

# cells by master and place, and nets by their pin count
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  return [list $cells $nets]
}

# Legalize the new and resized cells around the others, which stay where they are, then route the
# nets that changed. Only those nets lose their wire: taking off the wires of the neighbours as well
# (2,263 nets for 515 changed cells) crowded the routes over the shadow-tag macros, where the router
# left 41 violations.
proc eco_place_and_route {snapshot} {
  lassign $snapshot cells nets
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_step detailed_placement {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # changed cells and nets
  set added 0
  set resized 0
  set moved 0
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
      incr resized
    } elseif {[dict get $cells $name] ne $now} {
      incr moved
    } else {
      continue
    }
    lappend changed $inst
  }
  set removed [expr {[dict size $cells] + $added - [llength [$::block getInsts]]}]
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $nets $name]
        || [dict get $nets $name] != [llength [$net getITerms]] + [llength [$net getBTerms]]} {
      dict set touched $net 1
    }
  }
  set destroyed 0
  dict for {net -} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco cells: $added added, $resized resized, $moved moved, $removed removed;\
    [dict size $touched] nets changed, $destroyed wires taken off"

  eco_step global_route {
    global_route -end_incremental
  }

  # The flow's detailed route and its trunk passes. A pin without a way in (DRT-1231) can stop the
  # router on a net that the ECO did not touch: that net loses its wire and the route is started again,
  # three times at most.
  set drc_report $::report_dir/5_route_drc.rpt
  set ::all_args [list -output_drc $drc_report -droute_end_iter 20 -verbose 1 -drc_report_iter_step 5]
  eco_step detailed_route {
    eco_detailed_route

    # On run top_route_8 the incremental route kept 25 markers in the band's congested middle for over
    # 30 minutes. The nets of the markers lose their wires and are routed again, twice at most, and
    # then every signal wire goes and the whole top is routed again on the kept guides.
    for {set retry 1} {$retry <= 2 && [eco_violation_count $drc_report] > 0} {incr retry} {
      set nets [eco_violation_nets $drc_report]
      puts "eco route: [eco_violation_count $drc_report] violations left, the wires of [llength $nets] nets taken off"
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      eco_detailed_route
    }

    # On run top_route_11 the markers' own nets, routed again twice, left 33 and then 39 markers, and the
    # whole top routed again came out with 109 pins over the slew limit, against 25 on run top_route_8
    # after an incremental route. So before that, every net with wire within 1 um of a marker loses it,
    # then within 2 um, which gives the router room where the markers stand (at 3 um, one marker at a
    # shadow-tag macro's edge took 434 nets).
    for {set retry 1} {$retry <= 2 && [eco_violation_count $drc_report] > 0} {incr retry} {
      set nets [eco_window_nets $drc_report [expr {double($retry)}]]
      puts "eco route: [eco_violation_count $drc_report] violations left, the wires of [llength $nets] nets\
        within $retry um of them taken off"
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      eco_detailed_route
    }
    if {[eco_violation_count $drc_report] > 0} {
      set count 0
      foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      puts "eco route: [eco_violation_count $drc_report] violations left, all $count signal wires taken off"
      set ::all_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
      eco_detailed_route
    }
    source [file join $::flow_dir llc_slice route_trunk.tcl]
  }
  check_antennas

  # fill with the masters that the flow's fill step used
  filler_placement $::fill_masters
  global_connect
  check_placement
}

# the router, started again on a pin without access
proc eco_detailed_route {} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$::all_args} message]} {
      break
    }
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set db_net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    puts "eco route: no access to $pin_name, the wire of [$db_net getName] is taken off"
    odb::dbWire_destroy [$db_net getWire]
  }
}

# the markers in the router's violation report
proc eco_violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# the signal nets named in the router's violation report
proc eco_violation_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  close $channel
  return $nets
}

# a net loses its wire, and one load pin is taken off and put on again, since the global router plans a
# net again only once its pins change; the dont-touch marks of the net and of the pin's cell are kept
proc eco_replan {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set net_held [$net isDoNotTouch]
      set inst_held [$inst isDoNotTouch]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $inst_held
      $net setDoNotTouch $net_held
      return
    }
  }
  error "eco: net [$net getName] has no input pin"
}

# the signal nets with a wire segment or via within margin microns of a marker in the router's report
proc eco_window_nets {report margin} {
  set dbu [$::block getDbUnitsPerMicron]
  set windows {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
  }
  close $channel
  if {[llength $windows] != [eco_violation_count $report]} {
    error "eco route: [eco_violation_count $report] markers but [llength $windows] boxes read in $report"
  }
  set nets {}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$sx0 <= $wx1 && $sx1 >= $wx0 && $sy0 <= $wy1 && $sy1 >= $wy0} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}

# The drivers of the pins still over the slew limit, where they are buffers weaker than BUFx12f, become
# BUFx12f of their own threshold voltage; their nets are routed again. A net whose driver is already
# that strong is a long one over the shadow-tag macros, where no buffer can stand (on top_route_8 three
# nets of about 80 um with 150 um of wire, driven by BUFx12f to BUFx24): its driver becomes BUFx24, and
# the router is asked to keep it within a quarter over its pins' box, so that it routes that net first and
# straight. A pin whose driver is no buffer is listed and left.
proc eco_strengthen {pins} {
  set drivers [dict create]
  set long_nets [dict create]
  set left {}
  foreach pin $pins {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco strengthen: no pin $pin in the database"
    }
    set driver NULL
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq "NULL"} {
      lappend left "$pin (no cell drives it)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $drivers [$inst getName]]} {
      continue
    }

    # the partition trunk's buffers are dont-touch, and their slews are the clock checks' to judge
    if {[$inst isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
      lappend left "$pin (a dont-touch cell)"
      continue
    }
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      lappend left "$pin ($master)"
    } elseif {$size < 12} {
      dict set drivers [$inst getName] BUFx12f_ASAP7_75t_$vt
    } elseif {![dict exists $long_nets [[$iterm getNet] getName]]} {
      # the global router plans a net again only once its pins change, so the load pin is taken off and
      # put on again
      set net [$iterm getNet]
      dict set long_nets [$net getName] 1
      set box [$net getTermBBox]
      set span [expr {([$box dx] + [$box dy]) / 1000.0}]
      if {$size < 24} {
        dict set drivers [$inst getName] BUFx24_ASAP7_75t_$vt
      }
      llc_net_max_length $net [expr {1.25 * $span}]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  dict for {name master} $drivers {
    replace_cell $name $master
  }
  puts "eco strengthen: [dict size $drivers] drivers resized, [dict size $long_nets] long nets held to their\
    length, [llength $left] pins left as they are: $left"
  return [expr {[dict size $drivers] + [dict size $long_nets]}]
}

# misses and timing on the routed layout
eco_step extract_before {
  eco_extract
}
eco_step report_before {
  set slew_before [eco_slew_report before]
  set timing_before [eco_timing_report before]
}

# room for new cells, and the flow's routing layers and trunk nets
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fill_masters [$master getName]] < 0} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers
source [file join $flow_dir llc_slice route_layers.tcl]

# The trunk's last station drives both side roots over about 120 um of M7, the only trunk net into the
# band on the default rule. On run top_route_11 the roots' inputs read 60.3 and 60.1 ps of slew against
# the clock limit of 60 ps (60.0 on top_route_9). The band trunk's wide rule goes on it here, though
# on M6 and M7 the detailed router lays the least width, so that the rule leaves its resistance as it
# is (the closing stage puts a repeater on it), and the net is routed again in the first round. That happens after the
# round's repairs, which then still time the clock on its extracted wire: its wire is taken off, and a
# root's input pin is taken off and put on again, so that the global router plans it anew.
set station_net [[[$block findInst clk_trunk_station] findITerm Y] getNet]
set station_rule [$block findNonDefaultRule clk_trunk_wide]
if {$station_rule eq "NULL"} {
  error "eco: no rule clk_trunk_wide in the database"
}
$station_net setNonDefaultRule $station_rule
set widened_nets [list $station_net]
puts "eco trunk: [$station_net getName] on the rule clk_trunk_wide"

# Slew, capacitance and fanout are repaired with scan_en free on the extracted wires, at the slow
# corner, where slews are largest. The repair sees the nets that it makes only as estimates until they
# are routed, so it aims at 80 ps of the 100 ps limit. The extraction itself needs no margin: on run
# top_route_6 the sign-off's slews at the pins over the limit read 2 to 4 % below this session's.
set slew_margin 20
set cap_margin 10
set rounds 1
for {set round 1} {$round <= $rounds} {incr round} {
  eco_constraints func slow 1
  set snapshot [eco_snapshot]
  global_route -start_incremental
  eco_step repair_design_$round {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }

  # The repair's buffers on data nets took setup at SS from 60.3 to 12.1 ps in a trial on run
  # top_route_7. With scan_en held, the worst path is repaired back to the routed layout's own worst
  # slack.
  eco_constraints func slow 0
  eco_step repair_timing_$round {
    repair_timing -setup -setup_margin [expr {max(0.0, [dict get $timing_before setup_func_slow])}] -repair_tns 0
  }
  # after the repairs, which thus see the clock on its extracted wire
  if {$round == 1} {
    foreach net $widened_nets {
      eco_replan $net
    }
  }
  eco_place_and_route $snapshot

  # with router violations left, the figures are read over the faults and the stage fails at the end
  set violations [route_violations $report_dir/5_route_drc.rpt]
  eco_step extract_$round {
    eco_extract [expr {$violations > 0}]
  }
  set slew_after [eco_slew_report round_$round]
  set slew_label round_$round
  # On run top_route_8 one round left 25 pins over the limit at the slow corner, none a scan enable:
  # inputs of the round's own buffers in the band's middle, whose routes there detour (2.9 kOhm and
  # 19 fF on a net of 18 um). Two more rounds of this repair made it worse (39, then 46 pins, worst
  # 183.9 ps, and setup at SS from +30.1 to -10.6 ps), since their new buffers land in the same crowded
  # middle, so one round is run and the pins left get stronger drivers below.
  if {$violations > 0 || ([lindex [dict get $slew_after slow] 0] == 0 && [lindex [dict get $slew_after fast] 0] == 0)} {
    break
  }
  if {$round < $rounds} {
    remove_fillers
  }
}

# Correction rounds, three at most: the pins still over the slew limit get stronger drivers, and where
# setup at SS is below zero, setup repair runs on the extracted wires in the same round, before its
# route. On run top_route_11 the second of two rounds that only strengthened left 46 pins over the limit
# and took setup at SS from above zero to -59.5 ps, on a path whose macro output net the full route of
# the first round had led round the shadow-tag row (245 um of wire between pins 116 um apart); the
# stage read setup only at its end. Setup is now read after every route.
set timing_round [eco_timing_report round_1]
for {set round 1} {$round <= 3 && $violations == 0} {incr round} {
  set pins [lsort -unique [concat $::eco_pins($slew_label,slow) $::eco_pins($slew_label,fast)]]
  set setup [dict get $timing_round setup_func_slow]
  if {[llength $pins] == 0 && $setup >= 0} {
    break
  }
  remove_fillers
  eco_constraints func slow 1
  set snapshot [eco_snapshot]
  global_route -start_incremental
  set edits 0
  if {[llength $pins] > 0} {
    incr edits [eco_strengthen $pins]
  }
  if {$setup < 0} {
    # scan_en held, as in the first round; buffers are kept, so that hold cells stay, no placed cell
    # moves, and the clock tree is left to the tree's own stages
    eco_constraints func slow 0
    eco_step repair_timing_correction_$round {
      repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_cell_moves \
        -skip_last_gasp
    }
    incr edits
  }
  if {$edits == 0} {
    global_route -end_incremental
    filler_placement $::fill_masters
    global_connect
    break
  }
  eco_place_and_route $snapshot
  set violations [route_violations $report_dir/5_route_drc.rpt]
  eco_step extract_correction_$round {
    eco_extract [expr {$violations > 0}]
  }
  set slew_label correction_$round
  set slew_after [eco_slew_report $slew_label]
  set timing_round [eco_timing_report $slew_label]
}
set timing_after [eco_timing_report after]

# hold is repaired only where the ECO left it below zero and worse than before, on a clean route
set hold_broken 0
foreach name {hold_func_slow hold_func_fast hold_func_aged_fast} {
  if {$violations == 0 && [dict get $timing_after $name] < min(0.0, [dict get $timing_before $name])} {
    set hold_broken 1
  }
}
if {$hold_broken} {
  remove_fillers
  eco_constraints func_aged fast 0
  set snapshot [eco_snapshot]
  global_route -start_incremental
  eco_step repair_hold {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  eco_place_and_route $snapshot
  set violations [route_violations $report_dir/5_route_drc.rpt]
  eco_step extract_hold {
    eco_extract [expr {$violations > 0}]
  }
  set slew_after [eco_slew_report after_hold]
  set timing_after [eco_timing_report after_hold]
}

eco_step write {
  write_db $::env(ECO_ODB_OUT)
}

# before and after
puts "eco summary: pins over the slew limit, of them scan enables, worst slew in ps"
foreach corner {slow fast} {
  puts "eco summary slew $corner: [dict get $slew_before $corner] -> [dict get $slew_after $corner]"
}
dict for {name slack} $timing_after {
  puts [format "eco summary %s: %.1f -> %.1f ps" $name [dict get $timing_before $name] $slack]
}
puts "eco summary router violations: $violations"

# the stage fails on scan-enable pins over the limit and on violations left by the router
set scan_left [expr {[lindex [dict get $slew_after slow] 1] + [lindex [dict get $slew_after fast] 1]}]
if {$scan_left > 0 || $violations > 0} {
  puts "eco failed: $scan_left scan-enable pins over the slew limit, $violations router violations"
  exit 1
}
