# Further correction rounds on the database that the ECO stage wrote, as a stage of its own. On run
# top_route_12 that stage's three correction rounds took the pins over the slew limit at SS from 84 to
# 47, 21 and 11; its second round, which only strengthened drivers, took setup at SS from +30.0 to
# -34.7 ps, and its third repaired it to +17.1 ps. Each round here, six at most, strengthens the drivers
# of the pins still over the limit and repairs setup at SS towards 20 ps in the same round, ahead of its
# route, so that the route does not leave setup below zero. On that run the first two of these rounds
# left 6 and then 7 pins over the limit, 5 of the 7 on nets that the routes had pushed over from below.
#
# The ECO stage's script is read in three parts and run here unchanged: its procedures and loading, its
# extraction and reports of the layout and the routing set-up, and, after these rounds, its hold repair,
# write and summary. Its first round and its own correction rounds are left out.
set eco_script [file join [file dirname [file normalize [info script]]] eco.tcl]
set channel [open $eco_script]
set eco_text [read $channel]
close $channel
proc eco_part {text from to} {
  set start [expr {$from eq "" ? 0 : [string first $from $text]}]
  set end [expr {$to eq "" ? [string length $text] : [string first $to $text]}]
  if {$start < 0 || $end < 0 || $end <= $start} {
    error "eco resume: the ECO stage's script has no part from '$from' to '$to'"
  }
  return [string range $text $start [expr {$end - 1}]]
}
set eco_head [eco_part $eco_text "" "\n# misses and timing on the routed layout\n"]
set eco_setup [eco_part $eco_text "\n# misses and timing on the routed layout\n" "\n# The trunk's last station"]
set eco_tail [eco_part $eco_text "\nset timing_after \[eco_timing_report after\]\n" ""]
eval $eco_head
eval $eco_setup

# a drive strength in a cell name: 2 is 2, p5 is 0.5, 1p5 is 1.5
proc eco_drive {text} {
  return [expr {double([string map {p .} [expr {[string index $text 0] eq "p" ? "0$text" : $text}]])}]
}

# Pins whose driver is a gate, which the strengthening leaves as they are: the gate becomes the strongest
# cell of its function and threshold voltage that has a layout and that the flow may use, and its net is
# routed again; a gate already at its strongest has its net held to its length. On run top_route_12 the
# first of these rounds left two such pins, the output of an AO22x1 and the input that it drives, at 193
# and 199 ps.
proc eco_upsize_gates {pins} {
  set resized [dict create]
  set held [dict create]
  foreach pin $pins {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco upsize: no pin $pin in the database"
    }
    set driver NULL
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [dict exists $resized [$inst getName]] || [string match BUFx* $master]
        || ![regexp {^([A-Z0-9]+)x([0-9p]+)_ASAP7_75t_([A-Z]+)$} $master -> function drive vt]} {
      continue
    }
    set best ""
    set best_drive [eco_drive $drive]
    foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {![regexp "^${function}x(\[0-9p\]+)_ASAP7_75t_$vt\$" $name -> other] || [[ord::get_db] findMaster $name] eq "NULL"} {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {!$banned && [eco_drive $other] > $best_drive} {
        set best $name
        set best_drive [eco_drive $other]
      }
    }
    set net [$driver getNet]
    if {$best ne ""} {
      dict set resized [$inst getName] $best
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } elseif {![dict exists $held [$net getName]]} {
      # A gate already at its strongest drives a net that the routes have led round: on run top_route_12
      # an AO22x2 drove 13 um between its pins through a route that read 118 and 133 ps. As the
      # strengthening does for a long net, the router is asked to keep it within a quarter over its
      # pins' box, and the global router plans it again.
      set box [$net getTermBBox]
      llc_net_max_length $net [expr {1.25 * ([$box dx] + [$box dy]) / double([$::block getDbUnitsPerMicron])}]
      eco_replan $net
      dict set held [$net getName] 1
    }
  }
  dict for {name master} $resized {
    replace_cell $name $master
  }
  puts "eco upsize: [dict size $resized] gates resized: $resized; [dict size $held] nets of gates at their\
    strongest held to their length: [dict keys $held]"
  return [expr {[dict size $resized] + [dict size $held]}]
}

# the database is the routed output of the ECO stage, which failed on any router violation
set violations 0
set slew_label before
set slew_after $slew_before
set timing_round $timing_before
set rounds 6
set filled 0
for {set round 1} {$round <= $rounds && $violations == 0} {incr round} {
  set pins [lsort -unique [concat $::eco_pins($slew_label,slow) $::eco_pins($slew_label,fast)]]
  set setup [dict get $timing_round setup_func_slow]
  if {[llength $pins] == 0 && $setup >= 0} {
    break
  }
  set filled 0
  remove_fillers
  eco_constraints func slow 1
  set snapshot [eco_snapshot]
  global_route -start_incremental
  set strengthened [expr {[llength $pins] > 0 ? [eco_strengthen $pins] + [eco_upsize_gates $pins] : 0}]
  if {$strengthened == 0 && $setup >= 0} {
    global_route -end_incremental
    filler_placement $::fill_masters
    global_connect
    set filled 1
    break
  }
  # scan_en held; buffers are kept, so that hold cells stay, no placed cell moves, and the clock tree is
  # left to the tree's own stages
  eco_constraints func slow 0
  eco_step repair_timing_resume_$round {
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -skip_cell_moves -skip_last_gasp
  }
  eco_place_and_route $snapshot
  set filled 1
  set violations [route_violations $report_dir/5_route_drc.rpt]
  eco_step extract_resume_$round {
    eco_extract [expr {$violations > 0}]
  }
  set slew_label resume_$round
  set slew_after [eco_slew_report $slew_label]
  set timing_round [eco_timing_report $slew_label]
}

# the set-up took the fillers out: with no round routed, they go back
if {!$filled} {
  filler_placement $::fill_masters
  global_connect
}

eval $eco_tail
