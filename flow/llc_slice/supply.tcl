source [file join [file dirname [info script]] geometry.tcl]

set m9 [$tech findLayer M9]
set die [$block getDieArea]

# pdngen makes pins wherever a strap meets the die edge, and the chip lands only on the M9 straps
foreach net_name { VDD VSS } {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] == $m9 } {
          lappend straps [list [$box xMin] [expr { max([$box yMin], [$die yMin]) }] \
            [$box xMax] [expr { min([$box yMax], [$die yMax]) }]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach strap $straps {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 {*}$strap
      $bpin setPlacementStatus FIRM
    }
  }
}

# pdngen runs the M9 straps 9 nm past the die edges, so they are drawn again within it
foreach net_name { VDD VSS } {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || ([$wire yMin] >= [$die yMin] && [$wire yMax] <= [$die yMax]) } {
        continue
      }
      odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [expr { max([$wire yMin], [$die yMin]) }] \
        [$wire xMax] [expr { min([$wire yMax], [$die yMax]) }] [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
    }
  }
}

# bump pads 16 um wide on the M9 straps in rows half a pad pitch apart, centred on the die; on each strap the
# rows alternate between the rails, and the next pair of straps starts with the other rail, so that both
# rails have bumps near the straps' ends
set pad_width 16.0
set pad_pitch 50.0
set point_step 2.0
set row_step [expr { $pad_pitch / 2.0 }]
set row_count [expr { int(($die_height - $pad_width) / $row_step) + 1 }]
set first_row [expr { ($die_height - ($row_count - 1) * $row_step) / 2.0 }]
set first_parity { VDD 0 VSS 1 }

set path [file join $::env(RESULTS_DIR) power_sources.toml]
set out [open $path w]
puts $out "# feed points under the bump pads, written by flow/llc_slice/supply.tcl from the power grid"
puts $out "\[power\]"
foreach { net_name parity } $first_parity {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $m9 } {
        continue
      }
      if { [$wire getDY] > [$wire getDX] && [$wire getDX] >= round(1.0 * $dbu) } {
        lappend straps [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  set pair 0
  foreach x $straps {
    for { set row [expr { ($pair + $parity) % 2 }] } { $row < $row_count } { incr row 2 } {
      set y [expr { $first_row + $row * $row_step }]
      for { set d [expr { -$pad_width / 2 + $point_step / 2 }] } { $d < $pad_width / 2 } { set d [expr { $d + $point_step }] } {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr { $y + $d }]]
      }
    }
    incr pair
  }
  puts $out "sources.$net_name = \["
  puts $out "  [join $points ",\n  "]"
  puts $out "\]"
  puts "bumps on $net_name: [llength $straps] straps, [expr { int([llength $points] * $point_step / $pad_width) }] pads"
}
close $out
