source [file join [file dirname [info script]] geometry.tcl]

set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set first_stages $::env(SCAN_FIRST_STAGES)
set port_buffer [$db findMaster BUFx6f_ASAP7_75t_R]
set leaf_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_R]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a flop, through the edge buffers, stations and clock gates
proc clock_port { net } {
  for { set hop 0 } { $hop < 32 } { incr hop } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin { A CLK } {
      set input [$inst findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        break
      }
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops of the top by clock; the banks stitch their own
array set flops { clk {} pclk {} }
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![info exists flops($port)] } {
    utl::error FLW 841 "scan flop [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $x $y $inst]
}
set total [expr { [llength $flops(clk)] + [llength $flops(pclk)] }]

# chains shared out by flop count, each clock at least one
set pclk_chains [expr { max(1, round(double($chains) * [llength $flops(pclk)] / $total)) }]
set clk_chains [expr { $chains - $pclk_chains }]

# each chain takes a stripe of its clock's flops in x and runs through it in lanes a few rows high,
# east and west in turn, from the band's south edge and the stripe's end nearer the channel, where the
# scan ports come in; with an even number of lanes it also ends there
set lane_height [expr { 16 * $row_height * $dbu }]
set orders {}
foreach { clock count } [list clk $clk_chains pclk $pclk_chains] {
  set sorted [lsort -integer -index 0 $flops($clock)]
  set size [llength $sorted]
  for { set stripe 0 } { $stripe < $count } { incr stripe } {
    set members [lrange $sorted [expr { $stripe * $size / $count }] [expr { ($stripe + 1) * $size / $count - 1 }]]
    array unset lanes
    foreach entry $members {
      lappend lanes([expr { int([lindex $entry 1] / $lane_height) }]) $entry
    }
    set order {}
    set stripe_middle [expr { ([lindex $members 0 0] + [lindex $members end 0]) / 2.0 / $dbu }]
    set east [expr { $stripe_middle > $channel_middle }]
    foreach lane [lsort -integer [array names lanes]] {
      if { $east } {
        lappend order {*}[lsort -integer -index 0 $lanes($lane)]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 0 $lanes($lane)]
      }
      set east [expr { !$east }]
    }

    # a chain that ends on a synchronizer's first stage would carry its metastable output to the port
    set last [expr { [llength $order] - 1 }]
    for { set k $last } { $k > 0 } { incr k -1 } {
      set name [[lindex $order $k 2] getName]
      set matched 0
      foreach pattern $first_stages {
        if { [string match $pattern $name] } {
          set matched 1
        }
      }
      if { !$matched } {
        break
      }
    }
    if { $k != $last } {
      set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    }
    lappend orders [list $clock $order]
  }
}

# repeaters of a scan input, at the south edge and the stations as for the other south ports
set south_groups {}
foreach { region prefix } { south_edge edge_buffer south_station_0 station_0 south_station_1 station_1 } {
  set group [$block findGroup $region]
  if { $group == "NULL" } {
    utl::error FLW 842 "no region $region for the scan port repeaters"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lappend south_groups [list $group [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $prefix]
}

set longest 0
set chain 0
foreach entry $orders {
  lassign $entry clock order
  set port [expr { $first_port + $chain }]
  set longest [expr { max($longest, [llength $order]) }]

  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  foreach item $order {
    set inst [lindex $item 2]
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if { $output == "NULL" } {
      set output [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
  }

  # scan_in: edge buffer and station repeaters, each driving on from the last
  set x [expr { $zone_left + 0.5 + (($chain + 8) % 16) * 0.6 }]
  set net_name "scan_in\[$port\]"
  set chain_insts {}
  foreach station $south_groups {
    lassign $station group y prefix
    set name ${prefix}_scan_in$port
    set buffer [insert_buffer -net $net_name -buffer_cell [$port_buffer getName] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_name $buffer]]
    $group addInst $inst
    lappend chain_insts $inst
    set net_name [[[$inst findITerm Y] getNet] getName]
  }

  # the repeaters and the hops into them stay as placed; the last hop, to the chain's first flop, is
  # left to the repairs, which found it held at 305 um and 698 ps of slew in run top_route_2
  foreach inst $chain_insts {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
  }

  # scan_out: the port's repeaters stay, the constant behind them gives way to the chain's last flop
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [driver_of $net]
  while { $driver != "NULL" && [regexp {^(edge_buffer|station_[0-9]+)_} [[$driver getInst] getName]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  set source $driver
  while { $source != "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]] } {
    set source [driver_of [[[$source getInst] findITerm A] getNet]]
  }
  if { $source == "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]] } {
    utl::error FLW 843 "scan_out\[$port\] is not driven by a constant behind its repeaters"
  }
  foreach iterm [$net getITerms] {
    if { $iterm != $driver } {
      set station [$iterm getInst]
      $station setDoNotTouch 0
      $iterm disconnect
      $iterm connect $previous
      $station setDoNotTouch 1
    }
  }

  # the constant's buffers and tie go once they drive nothing
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [$inst findITerm A]
    set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }

  puts "scan chain $port: $clock, [llength $order] flops"
  incr chain
}
puts "scan: $total flops in $chains chains ($clk_chains clk, $pclk_chains pclk), the longest $longest"

# scan_en tree: a leaf buffer for each group of nearby enables, a trunk buffer for each group of leaves
set first_flop [lindex $flops(clk) 0 2]
set root [[$first_flop findITerm SE] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if { ![$iterm isOutputSignal] } {
    set box [$iterm getBBox]
    lappend loads [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
}
proc clusters { items size } {
  set sorted [lsort -integer -index 0 $items]
  set columns [expr { max(1, int(sqrt(double([llength $sorted]) / $size))) }]
  set groups {}
  for { set c 0 } { $c < $columns } { incr c } {
    set column [lrange $sorted [expr { $c * [llength $sorted] / $columns }] [expr { ($c + 1) * [llength $sorted] / $columns - 1 }]]
    set column [lsort -integer -index 1 $column]
    for { set k 0 } { $k < [llength $column] } { incr k $size } {
      lappend groups [lrange $column $k [expr { $k + $size - 1 }]]
    }
  }
  return $groups
}
proc drive_group { block master name group } {
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach item $group {
    lassign $item x y iterm
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
  $buffer setPlacementStatus PLACED
  set box [[$buffer findITerm A] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$buffer findITerm A]]
}
set leaves {}
foreach group [clusters $loads 40] {
  lappend leaves [drive_group $block $leaf_buffer scan_en_leaf[llength $leaves] $group]
}
set trunks 0
foreach group [clusters $leaves 16] {
  lassign [drive_group $block $trunk_buffer scan_en_trunk$trunks $group] x y input
  $input connect $root
  incr trunks
}
puts "scan_en: [llength $loads] pins, [llength $leaves] leaf and $trunks trunk buffers"
