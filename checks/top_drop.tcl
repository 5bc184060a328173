proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL missing $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

foreach name {DROP_LIBS DROP_ODB DROP_SDC DROP_RC_RULES DROP_PLATFORM_RC DROP_VCD DROP_SCOPE DROP_POWER_DIR
        DROP_BANK_NETLIST DROP_SOURCES DROP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach path [concat $::env(DROP_LIBS) $::env(DROP_ODB) $::env(DROP_SDC) $::env(DROP_VCD) $::env(DROP_SOURCES)] {
    read_text $path
}

set supply 0.7
set limit_pct 2.0
set nets {VDD VSS}
set bank_master llc_bank
set macro_mw {fakeram_256x128 2.0 fakeram7_64x256 2.0 fakeram7_256x32 1.0}

foreach lib $::env(DROP_LIBS) {
    read_liberty $lib
}
read_db $::env(DROP_ODB)
read_sdc $::env(DROP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# layer resistances
# the sign-off command takes the platform's resistance per micron at each layer's minimum width, and so
# does this check. M8 and M9 have no platform value and take M7's figure per square, which is above the
# extraction rules' figures for them, and V9 takes V8's
set ohms {}
set platform_rc [read_text $::env(DROP_PLATFORM_RC)]
foreach {match layer_name kilohms} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} \
        $platform_rc] {
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    dict set ohms $layer_name [expr {$kilohms * 1000.0 * $width}]
}
foreach {match cut kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $platform_rc] {
    dict set ohms $cut [expr {$kilohms * 1000.0}]
}
foreach {layer_name from} {M8 M7 M9 M7 V9 V8} {
    if {![dict exists $ohms $layer_name] && [dict exists $ohms $from]} {
        dict set ohms $layer_name [dict get $ohms $from]
    }
}
foreach layer_name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {![dict exists $ohms $layer_name] || ![string is double -strict [dict get $ohms $layer_name]]
            || [dict get $ohms $layer_name] <= 0} {
        puts "FAIL no resistance for $layer_name"
        exit 1
    }
    [$tech findLayer $layer_name] setResistance [dict get $ohms $layer_name]
}
puts "resistances (ohm per square, ohm per cut): [join [lmap name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {format "%s %.4g" $name [dict get $ohms $name]}] {, }]"

# macro counts
set bank_netlist [read_text $::env(DROP_BANK_NETLIST)]
set bank_macros {}
set top_macros {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        lappend banks $inst
    } elseif {[[$inst getMaster] isBlock]} {
        if {![dict exists $macro_mw $master]} {
            puts "FAIL no planned power for macro $master ([$inst getName])"
            exit 1
        }
        dict lappend top_macros $master $inst
    }
}
foreach {master mw} $macro_mw {
    dict set bank_macros $master [regexp -all -line "^\\s*$master\\s" $bank_netlist]
}
if {[llength $banks] != 4} {
    puts "FAIL expected four $bank_master instances, found [llength $banks]"
    exit 1
}
puts "macros in each bank: [join [lmap {master count} $bank_macros {format "%d %s" $count $master}] {, }]"
puts "macros in the top: [join [lmap {master insts} $top_macros {format "%d %s" [llength $insts] $master}] {, }]"

# bank power
# the bank's own cells and macros in the load window from the power check, and the planned macro figures
set planned_mw 0.0
foreach {master count} $bank_macros {
    set planned_mw [expr {$planned_mw + $count * [dict get $macro_mw $master]}]
}
set bank_watts {}
foreach inst $banks {
    set name [$inst getName]
    set line [string trim [read_text [file join $::env(DROP_POWER_DIR) power_load_$name.txt]]]
    lassign $line window level scope parasitics internal switching leakage macros
    if {[llength $line] != 10 || $window ne "load" || $level ne $bank_master || $parasitics ne "extracted"
            || ![string is double -strict $internal] || ![string is double -strict $switching]
            || ![string is double -strict $leakage] || ![string is double -strict $macros]} {
        puts "FAIL unreadable bank power for $name: $line"
        exit 1
    }
    set own_mw [expr {$internal + $switching + $leakage + $macros}]
    set total_mw [expr {$own_mw + $planned_mw}]
    dict set bank_watts $name [expr {$total_mw * 1e-3}]
    puts [format "power of %s: %.3f mW own and %.3f mW planned for macros, %.3f mW in all" $name $own_mw \
        $planned_mw $total_mw]
}

# activity of the load window on extracted wires
extract_parasitics -ext_model_file $::env(DROP_RC_RULES)
set spef [file join $::env(DROP_OUT) llc_slice_load.spef]
write_spef $spef
read_spef $spef
file delete $spef
read_vcd -scope $::env(DROP_SCOPE) $::env(DROP_VCD)
with_output_to_variable annotation {
    report_activity_annotation
}
set annotated 0
set pins 0
foreach {source count} $annotation {
    if {$source eq "vcd"} {
        set annotated $count
    }
    if {[string is integer -strict $count]} {
        incr pins $count
    }
}
if {$pins == 0 || 100.0 * $annotated / $pins < 95.0} {
    puts "FAIL the load window annotates $annotated of $pins pins"
    exit 1
}
puts "activity: $annotated of $pins pins from the load window"

# band macros
# the solver leaves the timer's power of a macro out, so each band macro is given its library power in
# the load window and the planned figure
set band_mw 0.0
set band_library_mw 0.0
foreach {master insts} $top_macros {
    foreach inst $insts {
        if {[catch {lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3} watts]
                || ![string is double -strict $watts]} {
            puts "FAIL no library power for [$inst getName]: $watts"
            exit 1
        }
        set mw [expr {$watts * 1e3 + [dict get $macro_mw $master]}]
        set band_library_mw [expr {$band_library_mw + $watts * 1e3}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
        set band_mw [expr {$band_mw + $mw}]
    }
}
puts [format "power of the band macros: %.3f mW with the planned figures" $band_mw]

with_output_to_variable report {
    report_power -digits 6
}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> top_watts] || ![string is double -strict $top_watts]} {
    puts "FAIL report_power gave no total"
    exit 1
}
puts [format "power of the top's own cells and macros: %.3f mW from the library" [expr {$top_watts * 1e3}]]
set total_mw [expr {$top_watts * 1e3 + $band_mw - $band_library_mw}]
foreach {name watts} $bank_watts {
    set total_mw [expr {$total_mw + $watts * 1e3}]
}
puts [format "power of the slice for the analysis: %.3f mW" $total_mw]

# feed at the bumps
# every pin shape of a supply net becomes a wire, and the net's one pin then holds the feed points alone
set sources [read_text $::env(DROP_SOURCES)]
set m9 [$tech findLayer M9]
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL no net $net_name"
        exit 1
    }
    set start [string first "sources.$net_name = \[" $sources]
    set end [string first "\n\]" $sources $start]
    if {$start < 0 || $end < 0} {
        puts "FAIL no feed points for $net_name in $::env(DROP_SOURCES)"
        exit 1
    }
    set body [string range $sources [expr {[string first {[} $sources $start] + 1}] $end]
    set points [regexp -all -inline {\[\s*"M9"\s*,\s*[-0-9.]+\s*,\s*[-0-9.]+\s*\]} $body]
    set entries [regexp -all {\[} $body]
    if {[llength $points] == 0 || [llength $points] != $entries} {
        puts "FAIL unreadable feed points for $net_name: [llength $points] of $entries entries understood"
        exit 1
    }

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] == $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                if {[$box getTechLayer] == $m9} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    set bpin [odb::dbBPin_create $bterm]

    # each feed point is a square as wide as the strap under it
    foreach point $points {
        regexp {([-0-9.]+)\s*,\s*([-0-9.]+)} $point -> x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set strap {}
        foreach box $straps {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set strap $box
                break
            }
        }
        if {$strap eq ""} {
            puts "FAIL feed point $point of $net_name lies on no M9 wire of the net"
            exit 1
        }
        lassign $strap x0 y0 x1 y1
        set half [expr {($x1 - $x0) / 2}]
        odb::dbBox_create $bpin $m9 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
    }
    $bpin setPlacementStatus FIRM
    puts "feed points on $net_name: [llength $points]"
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# one analysis and its worst node
# a row of the voltage file that does not parse, or a file without rows, fails the check
proc worst_drop {model net_name} {
    global supply
    set path [file join $::env(DROP_OUT) ${model}_$net_name.voltage.csv]
    file delete $path
    if {[catch {analyze_power_grid -net $net_name -voltage_file $path} message]} {
        puts "FAIL analysis of $net_name ($model): $message"
        exit 1
    }
    if {![file isfile $path]} {
        puts "FAIL the analysis of $net_name ($model) wrote no voltage file"
        exit 1
    }
    set channel [open $path]
    gets $channel header
    set worst {}
    set rows 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            puts "FAIL unparsed row in $path: $line"
            exit 1
        }
        lassign $fields instance terminal layer x y volts
        set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop [string trim $layer] [string trim $x] [string trim $y] [string trim $instance]]
        }
        incr rows
    }
    close $channel
    if {$rows == 0} {
        puts "FAIL no nodes in $path"
        exit 1
    }
    lassign $worst drop layer x y instance
    set mv [expr {$drop * 1e3}]
    set pct [expr {100.0 * $drop / $supply}]
    puts [format "%s model, %s: worst drop %.2f mV (%.3f%% of %.2f V) on %s at (%s, %s)%s" $model $net_name \
        $mv $pct $supply $layer $x $y [expr {$instance eq "" ? "" : " $instance"}]]
    return $pct
}

# centre model
# each bank's whole power enters at one node, which the solver joins to the centre of each supply pin
foreach {name watts} $bank_watts {
    set_pdnsim_inst_power -inst $name -power $watts
}
foreach net_name $nets {
    dict set centre_pct $net_name [worst_drop centre $net_name]
}

# spread model
# each bank is disconnected from the supply nets and its pin shapes stay behind as plain wires of the top;
# a load point on every M6 pin strap at each 5.4 um step then draws an equal share of the bank's power, as
# the bank's own grid feeds its cells from the whole length of each strap
set step [expr {round(5.4 * $dbu)}]
set m6 [$tech findLayer M6]

# the database offers no way to make a master, so the load points' own one-pin masters come from a
# library written here
set size_um 0.288
set size [expr {round($size_um * $dbu)}]
set lef_path [file join $::env(DROP_OUT) drop_loads.lef]
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name $nets {
    set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    puts $lef "MACRO drop_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size_um BY $size_um ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $lef "        RECT 0 0 $size_um $size_um ;\n    END\n  END $net_name\nEND drop_load_$net_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_path
foreach net_name $nets {
    set master [[ord::get_db] findMaster drop_load_$net_name]
    if {$master eq "NULL"} {
        puts "FAIL no load master for $net_name"
        exit 1
    }
    dict set load_masters $net_name $master
}

set failed 0
foreach inst $banks {
    set name [$inst getName]
    set transform [$inst getTransform]
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set iterm [$inst findITerm $net_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            puts "FAIL $name has no $net_name pin on the net"
            exit 1
        }
        set wire [odb::dbSWire_create $net ROUTED]
        set points {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                odb::dbSBox_create $wire [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
                if {[$box getTechLayer] != $m6 || [$rect dx] < [$rect dy]} {
                    continue
                }
                set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                for {set x [expr {[$rect xMin] + $step / 2}]} {$x < [$rect xMax]} {incr x $step} {
                    lappend points $x $y
                }
            }
        }
        $iterm disconnect
        set count [expr {[llength $points] / 2}]
        if {$count == 0} {
            puts "FAIL $name has no M6 strap on $net_name"
            exit 1
        }
        set share [expr {[dict get $bank_watts $name] / $count}]
        set index 0
        set sum 0.0
        foreach {x y} $points {
            set load [odb::dbInst_create $block [dict get $load_masters $net_name] drop_load_${name}_${net_name}_$index]
            $load setLocation [expr {$x - $size / 2}] [expr {$y - $size / 2}]
            $load setPlacementStatus FIRM
            [$load findITerm $net_name] connect $net
            set_pdnsim_inst_power -inst [$load getName] -power $share
            set sum [expr {$sum + $share}]
            incr index
        }
        set kept [expr {abs($sum - [dict get $bank_watts $name]) <= 1e-9 * [dict get $bank_watts $name]}]
        puts [format "%s on %s: %d load points of %.3f uW, %.4f mW in all against %.4f mW, %.2f mA%s" $name \
            $net_name $count [expr {$share * 1e6}] [expr {$sum * 1e3}] [expr {[dict get $bank_watts $name] * 1e3}] \
            [expr {$sum / $supply * 1e3}] [expr {$kept ? "" : ", not kept"}]]
        if {!$kept} {
            set failed 1
        }
    }
}
if {$failed} {
    puts "FAIL the load points do not carry the banks' power"
    exit 1
}

foreach net_name $nets {
    dict set spread_pct $net_name [worst_drop spread $net_name]
}

foreach net_name $nets {
    set pct [dict get $spread_pct $net_name]
    if {$pct <= $limit_pct} {
        set verdict PASS
    } else {
        set verdict FAIL
        set failed 1
    }
    puts [format "top_drop_pct %s %.3f limit %g %s" $net_name $pct $limit_pct $verdict]
}
exit $failed
