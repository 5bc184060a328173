foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc is_repeater {master} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} $master
}

proc is_inverter {master} {
    regexp {^(INV|CKINV)} $master
}

# instance names as the netlist and the constraints spell them, without the reader's escapes
proc plain_name {inst} {
    string map {\\[ [ \\] ]} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
set clock_of_net {}
proc clock_port {iterm} {
    global clock_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return unconnected
    }
    set start [$net getName]
    if {[dict exists $clock_of_net $start]} {
        return [dict get $clock_of_net $start]
    }
    set port unknown
    for {set hop 0} {$hop < 256} {incr hop} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[is_repeater $master]} {
            set input [$inst findITerm A]
        } else {
            set port "$master output"
            break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set clock_of_net $start $port
    return $port
}

# where a scan net goes: flop scan inputs, partition scan inputs and scan output ports, through buffers
# and inverters, each with the inversion on the way
proc scan_loads {net parity} {
    set found {}
    set pending [list [list $net $parity]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $parity]
                }
            } elseif {[[$inst getMaster] isBlock]} {
                if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                    lappend found [list partition [list $inst $index] $parity]
                }
            } elseif {$pin eq "A" && [is_repeater $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {[is_inverter $master] ? !$parity : $parity}]]
                }
            }
        }
    }
    return $found
}

# chains of the partition, read from its own table
set partition_chains {}
set partition_order {}
set partition_unscanned {}
if {[info exists ::env(SCAN_PARTITION_TABLE)] && $::env(SCAN_PARTITION_TABLE) ne ""} {
    set channel [open $::env(SCAN_PARTITION_TABLE)]
    set section ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} {
            continue
        }
        if {[lindex $words 0] eq "chain" || $words eq "unscanned cell"} {
            set section [lindex $words 1]
            continue
        }
        if {$section eq "scan_in" && [llength $words] == 7} {
            lassign $words chain scan_in scan_out clock length inversion status
            dict set partition_chains $chain [list $clock $length $inversion $status]
        } elseif {$section eq "position" && [llength $words] == 3} {
            dict lappend partition_order [lindex $words 0] [lindex $words 2]
        } elseif {$section eq "cell" && [llength $words] == 2} {
            lappend partition_unscanned $words
        } else {
            close $channel
            error "line not understood in $::env(SCAN_PARTITION_TABLE): $line"
        }
    }
    close $channel
    if {![dict size $partition_chains]} {
        error "no chains in $::env(SCAN_PARTITION_TABLE)"
    }
}

# trace each chain from its scan input port
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend ports $index
    }
}
set ports [lsort -integer $ports]
if {![llength $ports]} {
    error "no scan_in ports on $::env(SCAN_TOP)"
}

set visited {}
set partitions {}
set failures 0
set summary {}
set orders {}
foreach chain $ports {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set net [[$block findBTerm $scan_in] getNet]
    set parity 0
    set order {}
    set clocks {}
    set segments {}
    set status ""
    if {$net eq "NULL"} {
        set status open
        puts "FAIL chain $chain: nothing on $scan_in"
    }
    while {$status eq ""} {
        set loads [scan_loads $net $parity]
        if {[llength $loads] != 1} {
            set status [expr {[llength $loads] ? "fork" : "open"}]
            puts "FAIL chain $chain: [llength $loads] scan loads on net [$net getName] after [llength $order] flops"
            break
        }
        lassign [lindex $loads 0] kind target parity
        if {$kind eq "port"} {
            if {$target eq $scan_out} {
                set status ok
            } else {
                set status wrong_port
                puts "FAIL chain $chain: ends on $target"
            }
            break
        }
        if {$kind eq "flop"} {
            set inst $target
            set name [plain_name $inst]
            set output [$inst findITerm QN]
            set inverts 1
            if {$output eq "NULL"} {
                set output [$inst findITerm Q]
                set inverts 0
            }
            set clock [clock_port [$inst findITerm CLK]]
            lappend order [list $name $clock]
        } else {
            lassign $target inst index
            set name "[$inst getName]/scan_in\[$index\]"
            if {![dict exists $partition_chains $index]} {
                set status partition
                puts "FAIL chain $chain: no chain $index in the partition's table"
                break
            }
            lassign [dict get $partition_chains $index] inner_clock length inner_inversion inner_status
            if {$inner_status ne "ok"} {
                set status partition
                puts "FAIL chain $chain: chain $index of [$inst getName] is $inner_status"
                break
            }
            set clock [clock_port [$inst findITerm $inner_clock]]
            foreach flop [dict get $partition_order $index] {
                lappend order [list "[$inst getName]/$flop" $clock]
            }
            lappend segments "[$inst getName]:$index"
            dict set partitions [$inst getName] 1
            set output [$inst findITerm "scan_out\[$index\]"]
            set inverts [expr {$inner_inversion eq "odd"}]
        }
        if {[dict exists $visited $name]} {
            set status loop
            puts "FAIL chain $chain: $name already in chain [dict get $visited $name]"
            break
        }
        dict set visited $name $chain
        if {$clock in {unknown unconnected} || [string match "* output" $clock]} {
            set status clock
            puts "FAIL chain $chain: $name is clocked from $clock"
            break
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set parity [expr {$inverts ? !$parity : $parity}]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set status open
            puts "FAIL chain $chain: $name drives nothing"
        }
    }
    if {$status ne "ok"} {
        incr failures
    }
    set clock_list [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
    lappend summary [list $chain $scan_in $scan_out $clock_list [llength $order] \
        [expr {$parity ? "odd" : "even"}] $status]
    lappend orders $chain $order
    puts "chain $chain: [llength $order] flops, clock $clock_list, through [expr {[llength $segments] ? [join $segments] : "no partition"}], $status"
}

# scan flops outside every chain, and registers without scan
set stray 0
set unscanned {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && ![dict exists $visited $name]} {
        incr stray
        puts "FAIL scan flop $name is in no chain"
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        lappend unscanned [list $name $master]
    }
}
foreach partition [dict keys $partitions] {
    foreach entry $partition_unscanned {
        lappend unscanned [list "$partition/[lindex $entry 0]" [lindex $entry 1]]
    }
}

# the table, then the flop order from scan input to scan output
set channel [open $::env(SCAN_TABLE) w]
puts $channel [format "%-6s %-14s %-14s %-10s %-7s %-10s %s" chain scan_in scan_out clock length inversion status]
foreach row $summary {
    puts $channel [format "%-6s %-14s %-14s %-10s %-7s %-10s %s" {*}$row]
}
puts $channel ""
puts $channel [format "%-6s %-9s %s" chain position flop]
foreach {chain order} $orders {
    set position 0
    foreach entry $order {
        puts $channel [format "%-6s %-9s %s" $chain [incr position] [lindex $entry 0]]
    }
}
puts $channel ""
puts $channel [format "%-60s %s" unscanned cell]
foreach entry [lsort -index 0 $unscanned] {
    puts $channel [format "%-60s %s" {*}$entry]
}
close $channel

set flops [tcl::mathop::+ {*}[lmap row $summary {lindex $row 4}]]
puts "scan $::env(SCAN_TOP): [llength $ports] chains, $flops flops, [llength $unscanned] registers without scan,\
    [expr {$failures + $stray}] faults"
if {$failures || $stray} {
    exit 1
}
