# The clock trunk is every net that leads from the clock port, through buffers, inverters and the
# clock pins of clock gates, to a clock gate or a partition clock pin, whatever else it drives.
proc llc_trunk_nets {port_name partition_master} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the clock port $port_name"
  }

  # walk from the port
  set order {}
  set leads [dict create]
  set children [dict create]
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $leads $net]} {
      continue
    }
    lappend order $net
    dict set leads $net 0
    dict set children $net {}
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $partition_master} {
        if {[[$sink getMTerm] getName] eq $port_name} {
          dict set leads $net 1
        }
        continue
      }
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$cell eq ""} {
        continue
      }
      set gate [expr {[get_property $cell is_clock_gate] && [[$sink getMTerm] getSigType] eq "CLOCK"}]
      if {$gate} {
        dict set leads $net 1
      } elseif {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend children $net [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }

  # a net leads to a gate when one of its children does; the pass repeats because a net reached
  # twice may come before its driver
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [lreverse $order] {
      if {[dict get $leads $net]} {
        continue
      }
      foreach child [dict get $children $net] {
        if {[dict exists $leads $child] && [dict get $leads $child]} {
          dict set leads $net 1
          set changed 1
          break
        }
      }
    }
  }

  set trunk {}
  foreach net $order {
    if {[dict get $leads $net]} {
      lappend trunk $net
    }
  }
  return $trunk
}

# pieces of a net's wire below the given routing level that lie farther than 1 um from every pin
# of the net, as {xMin yMin xMax yMax} in database units
proc llc_off_layer_pieces {net bottom_level} {
  set reach [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isSegment] || [[$shape getTechLayer] getRoutingLevel] >= $bottom_level} {
      continue
    }
    set access 0
    foreach box $pins {
      if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
          && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
        set access 1
        break
      }
    }
    if {!$access} {
      lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $pieces
}

# The detailed router makes a one-track step on the lower trunk layer through the layers below it
# when the layer above is full there, away from any pin. Such a net is routed again together with
# every net that has wire within 1.5 um of the step, which frees the tracks; a new route can step
# elsewhere, so this repeats up to the given number of passes.
proc llc_route_trunk_again {nets bottom_layer passes} {
  set block [ord::get_db_block]
  set bottom_level [[[$block getTech] findLayer $bottom_layer] getRoutingLevel]
  set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set shape [odb::dbShape]
  for {set pass 1} {1} {incr pass} {
    set again [dict create]
    set windows {}
    foreach net $nets {
      foreach piece [llc_off_layer_pieces $net $bottom_level] {
        dict set again $net 1
        lassign $piece x0 y0 x1 y1
        lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
    }
    if {[llength $windows] == 0 || $pass > $passes} {
      break
    }
    set trunk_count [dict size $again]

    # neighbours of the steps
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $again $net] || [$net getWire] eq "NULL"} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      set near 0
      while {!$near && [$shapes next $shape]} {
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        dict set again $net 1
      }
    }

    puts "trunk layers, pass $pass: [llength $windows] pieces below $bottom_layer on $trunk_count nets,\
      [dict size $again] nets routed again"
    dict for {net -} $again {
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$::all_args
  }
  puts "trunk layers: [llength $windows] pieces below $bottom_layer away from pins"
}
