set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable_net
}
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set excluded $::env(SCAN_EXCLUDE)
}

# every flop with a scan twin becomes its twin, scan_en on SE and SI left for stitching
# odb swaps masters only between equal pin sets, so each flop is rebuilt under its own name
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
        if {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
            lappend left $name
        }
        continue
    }
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend left $name
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__swap
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, [llength $left] left as they are"
foreach name $left {
    puts "scan: not swapped $name"
}

# clock gates pass the clock in shift, so every test enable goes to scan_en
# synthesis ties the test enable of the gates that it adds low
set gates 0
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable_net} continue
    if {$net ne "NULL"} {
        $test_enable disconnect
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
        }
    }
    $test_enable connect $scan_enable_net
    incr joined
}
puts "scan: $gates clock gates, $joined test enables joined to scan_en"
