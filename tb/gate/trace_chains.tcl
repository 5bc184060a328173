foreach lef $::env(TRACE_LEFS) {
  read_lef $lef
}
foreach netlist $::env(TRACE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TRACE_TOP)

set block [ord::get_db_block]
set chains $::env(TRACE_CHAINS)

proc is_scan_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

# scan flop inputs reached from a net through buffers and inverters, each with the inversion on the way
proc scan_loads { net parity } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop $inst] } {
      if { $pin == "SI" } {
        lappend found [list flop $inst $parity]
      }
    } elseif { $pin == "A" && [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master] } {
      set next [[$inst findITerm Y] getNet]
      if { $next != "NULL" } {
        set inverted [expr { [regexp {^(INV|CKINV)} $master] ? !$parity : $parity }]
        lappend found {*}[scan_loads $next $inverted]
      }
    }
  }
  return $found
}

# the port behind a net through buffers and inverters, marked when the inversions on the way are odd;
# repair can string a few hundred buffers on scan_en, and the bound only stops a loop
proc source_port { net } {
  set inverted 0
  for { set hop 0 } { $hop < 4096 } { incr hop } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr { $inverted ? "~[$bterm getName]" : [$bterm getName] }]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master] } {
      return $master
    }
    if { [regexp {^(INV|CKINV)} $master] } {
      set inverted [expr { !$inverted }]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# chains that must run inside one instance each, the rest outside them all
set owners {}
if { [info exists ::env(TRACE_INSTANCES)] } {
  set per_instance $::env(TRACE_INSTANCE_CHAINS)
  foreach instance $::env(TRACE_INSTANCES) {
    lappend owners {*}[lrepeat $per_instance $instance]
  }
}

# a netlist written flat keeps the hierarchy as an escaped slash in the name
proc owner_of { name } {
  if { [regexp {^([^/\\]+)\\?/} $name -> owner] } {
    return $owner
  }
  return top
}

set output [open $::env(TRACE_OUT) w]
set failures 0
set visited [dict create]
foreach chain $chains {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    puts "FAIL chain $chain: no net on $port"
    puts $output "$chain 0 0"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set parity 0
  set length 0
  set status ""
  set owner [expr { $chain < [llength $owners] ? [lindex $owners $chain] : "top" }]
  while { $status == "" } {
    set loads [scan_loads $net $parity]
    if { [llength $loads] != 1 } {
      set status "[llength $loads] scan loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target parity
    if { $kind == "port" } {
      if { $target != "scan_out\[$chain\]" } {
        set status "ends on $target"
      } else {
        set status done
      }
      break
    }
    set name [$target getName]
    if { [dict exists $visited $name] } {
      set status "flop $name already in chain [dict get $visited $name]"
      break
    }
    dict set visited $name $chain
    if { [owner_of $name] != $owner } {
      set status "flop $name lies outside $owner"
      break
    }
    set enable [source_port [[$target findITerm SE] getNet]]
    if { $enable != "scan_en" } {
      set status "flop $name takes SE from '$enable'"
      break
    }
    incr length
    set parity [expr { !$parity }]
    set net [[$target findITerm QN] getNet]
    if { $net == "NULL" } {
      set status "flop $name drives nothing"
    }
  }
  if { $status == "done" } {
    puts "chain $chain: $length flops in $owner, inversion $parity"
    puts $output "$chain $length $parity"
  } else {
    puts "FAIL chain $chain: $status"
    puts $output "$chain 0 0"
    incr failures
  }
}
close $output

# every scan flop sits in a chain, and every clock gate opens on scan_en
set scan_flops 0
set other_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    incr gates
    set enable [source_port [[$inst findITerm SE] getNet]]
    if { $enable != "scan_en" } {
      puts "FAIL clock gate [$inst getName] takes SE from '$enable'"
      incr failures
    }
  } elseif { [is_scan_flop $inst] } {
    incr scan_flops
    if { ![dict exists $visited [$inst getName]] } {
      puts "FAIL scan flop [$inst getName] is in no chain"
      incr failures
    }
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master] } {
    incr other_flops
    puts "not scanned: [$inst getName] $master"
  }
}
puts "scan flops: $scan_flops, in chains: [dict size $visited], other flops: $other_flops, clock gates: $gates"
if { $failures > 0 } {
  puts "trace: FAIL ($failures)"
  exit 1
}
puts "trace: PASS"
