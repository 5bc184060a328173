set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc verdict {text} {
    global failures
    puts "$text [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

set limit 25
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    fail "no readable database in CHECK_ODB"
    verdict "slvt_share_pct unknown limit $limit"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set partition_master [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : ""}]

# standard cells by threshold class, without fill, decap, tap and other physical-only cells
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set cells {SL 0 L 0 R 0}
set physical 0
set macros 0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        if {[$master getName] eq $partition_master} {
            incr partitions
        } else {
            incr macros
        }
    } elseif {$type in $physical_types} {
        incr physical
    } elseif {$type in $counted_types} {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> class]} {
            incr cells($class)
        } else {
            fail "no threshold class in the name of [$master getName] ([$inst getName])"
        }
    } else {
        fail "instance [$inst getName] of [$master getName] has the unexpected type $type"
    }
}
set total [expr {$cells(SL) + $cells(L) + $cells(R)}]
puts "$design: $total standard cells, $cells(SL) SLVT, $cells(L) LVT, $cells(R) RVT"
puts "$design: left out $physical fill, decap and tap cells, $macros macros and $partitions partitions"
if {$total == 0} {
    fail "$design has no standard cells"
    verdict "slvt_share_pct $design unknown limit $limit"
}
set share [expr {100.0 * $cells(SL) / $total}]
if {$share > $limit} {
    fail [format "%s has %.1f%% SLVT cells, over %.0f%%" $design $share $limit]
}

# a partition writes its counts for the level above
if {[info exists ::env(SLVT_FIGURES)]} {
    set file [open $::env(SLVT_FIGURES) w]
    puts $file "$design cells $total slvt $cells(SL)"
    close $file
}
if {$partitions == 0} {
    verdict [format "slvt_share_pct %s %.1f limit %.0f" $design $share $limit]
}
puts [format "slvt_share_pct %s %.1f limit %.0f %s" $design $share $limit [expr {$share <= $limit ? "PASS" : "FAIL"}]]

# the whole design counts each partition instance with the partition's own cells
set figures {}
if {![info exists ::env(PARTITION_FIGURES)] || [catch {
    set file [open $::env(PARTITION_FIGURES)]
    set figures [string trim [read $file]]
    close $file
}]} {
    fail "no partition figures for $partition_master"
    verdict "slvt_share_pct whole unknown limit $limit"
}
if {![regexp "^$partition_master cells (\\d+) slvt (\\d+)\$" $figures -> partition_total partition_slvt]} {
    fail "partition figures not understood: $figures"
    verdict "slvt_share_pct whole unknown limit $limit"
}
set whole_total [expr {$total + $partitions * $partition_total}]
set whole_slvt [expr {$cells(SL) + $partitions * $partition_slvt}]
set whole [expr {100.0 * $whole_slvt / $whole_total}]
puts "whole: $total own cells and $partitions x $partition_total partition cells, $whole_slvt SLVT of $whole_total"
if {$whole > $limit} {
    fail [format "the whole design has %.1f%% SLVT cells, over %.0f%%" $whole $limit]
}
verdict [format "slvt_share_pct whole %.1f limit %.0f" $whole $limit]
