# Runs beside the sign-off command's routing item, whose checker reported markers that depend on the
# area it is given on the top (tests/cases/route_checker_window): the router's own design-rule check
# over the whole die of a level's final database, which passes only with no violation in its report.
proc route_drc_fail {name reason} {
    puts "route_drc $name: $reason"
    puts "route_drc $name FAIL"
    exit 1
}
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    route_drc_fail unknown "no database"
}
if {![info exists ::env(CHECK_REPORT)]} {
    route_drc_fail unknown "no report file given"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set name [$block getName]
set tech [ord::get_db_tech]

# bad input: a wire of a new net laid over the first M2 segment of a routed signal net, a short
if {[info exists ::env(CHECK_SHORT)] && $::env(CHECK_SHORT)} {
    set layer [$tech findLayer M2]
    set shape [odb::dbShape]
    set done 0
    foreach net [$block getNets] {
        if {$done || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$shape xMax] - [$shape xMin] > 200} {
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set bad [odb::dbNet_create $block route_drc_short]
                set wire [odb::dbWire_create $bad]
                set encoder [odb::dbWireEncoder]
                $encoder begin $wire
                $encoder newPath $layer ROUTED
                $encoder addPoint [expr {[$shape xMin] + 40}] $y
                $encoder addPoint [expr {[$shape xMax] - 40}] $y
                $encoder end
                puts "route_drc $name: a wire of route_drc_short laid over [$net getName] on M2 at y $y"
                set done 1
                break
            }
        }
    }
    if {!$done} {
        route_drc_fail $name "no M2 segment found for the bad input"
    }
}

file delete -force $::env(CHECK_REPORT)
if {[catch {drt::check_drc -output_file $::env(CHECK_REPORT) -marker_name route_drc} message]} {
    route_drc_fail $name "the check stopped: $message"
}
if {![file exists $::env(CHECK_REPORT)]} {
    route_drc_fail $name "the check wrote no report"
}
set channel [open $::env(CHECK_REPORT)]
set lines [split [read $channel] \n]
close $channel
set count 0
set kinds [dict create]
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.+)$} $line -> kind]} {
        incr count
        dict incr kinds $kind
    } elseif {$line ne "" && ![regexp {^(srcs:|bbox = )} $line]} {
        route_drc_fail $name "a report line that is not read: $line"
    }
}
set boxes [llength [lsearch -all -regexp $lines {^\s*bbox = }]]
if {$boxes != $count} {
    route_drc_fail $name "$count violations but $boxes boxes in the report"
}
set markers [$block findMarkerCategory route_drc]
set stored [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
if {$stored != $count} {
    route_drc_fail $name "$count violations in the report but $stored markers stored"
}
puts "route_drc $name: $count violations over the die, by kind: $kinds"
puts "route_drc $name [expr {$count == 0 ? "PASS" : "FAIL"}]"
exit [expr {$count == 0 ? 0 : 1}]
