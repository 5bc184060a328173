set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_end [expr {double([$die xMax]) / $dbu}]

# pins on the south edge, which faces the band
# each 512-bit bus is cut in quarters, and quarter k lies under data channel k, where its bits are muxed
set east_edges [dict create]
set west_edges [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regsub -all {\d+x\d+} [$inst getName] {} name
    set quarter [lindex [regexp -all -inline {\d+} $name] end]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        dict lappend east_edges $quarter [$box xMax]
    } else {
        dict lappend west_edges $quarter [$box xMin]
    }
}
set channel_centres {}
for {set k 0} {$k < 4} {incr k} {
    if {![dict exists $east_edges $k] || ![dict exists $west_edges $k]} {
        utl::error FLW 822 "channel $k is not faced by data macros from both sides"
    }
    set low [tcl::mathfunc::max {*}[dict get $east_edges $k]]
    set high [tcl::mathfunc::min {*}[dict get $west_edges $k]]
    lappend channel_centres [expr {($low + $high) / 2.0 / $dbu}]
}
set zone_edges [list $die_x]
for {set k 0} {$k < 3} {incr k} {
    lappend zone_edges [expr {([lindex $channel_centres $k] + [lindex $channel_centres [expr {$k + 1}]]) / 2.0}]
}
lappend zone_edges $die_end

# headers, handshakes, reports, clock and scan between quarters 1 and 2, near the tag column
set narrow [get_ports {clk rst_n scan_* stat_* tag_err_* data_err_* fill_drop_* inject_* init_done
    req_valid req_ready req_line* req_write req_pid* req_txn* req_mask*
    rsp_valid rsp_ready rsp_status* rsp_txn*
    miss_valid miss_ready miss_kind* miss_poison miss_line* miss_mshr* miss_pid*
    fill_valid fill_ready fill_mshr* fill_pid* fill_poison}]
# 0.1 um a pin, a little over the pitch of 0.096 um at which the pin placer packs them
set narrow_width [expr {0.1 * [llength $narrow]}]
set narrow_low [expr {[lindex $zone_edges 2] - $narrow_width / 2.0}]

# the group starts clear of the pin edge of the tag macro above it, since the wires up from packed pins
# left that macro's lowest pins no access on M5 and M6 (router violations at its lower left corner)
set pin_clearance 5.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256" || [$inst getOrient] ne "R0"} continue
    set pin_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    if {$narrow_low < $pin_x + $pin_clearance && $narrow_low + $narrow_width > $pin_x - $pin_clearance} {
        set narrow_low [expr {$pin_x + $pin_clearance}]
    }
}
set narrow_high [expr {$narrow_low + $narrow_width}]
set bus_pitch 0.1
if {[lindex $zone_edges 3] - $narrow_high < 512 * $bus_pitch} {
    utl::error FLW 823 [format "narrow pins end at %.2f um and leave quarter 2 of the buses %.2f um" \
        $narrow_high [expr {[lindex $zone_edges 3] - $narrow_high}]]
}
set_io_pin_constraint -pin_names $narrow -region [format "bottom:%.3f-%.3f" $narrow_low $narrow_high]
set zone_starts [list [lindex $zone_edges 0] [lindex $zone_edges 1] $narrow_high [lindex $zone_edges 3]]
set zone_ends [list [lindex $zone_edges 1] $narrow_low [lindex $zone_edges 3] [lindex $zone_edges 4]]

# within a quarter the two inputs, then the two outputs
set placed [llength $narrow]
for {set k 0} {$k < 4} {incr k} {
    set start [lindex $zone_starts $k]
    set step [expr {([lindex $zone_ends $k] - $start) / 4.0}]
    set slot 0
    foreach bus {req_wdata fill_data rsp_data miss_data} {
        set pins {}
        foreach port [get_ports ${bus}*] {
            regexp {\[(\d+)\]} [get_full_name $port] -> bit
            if {$bit / 128 == $k} {
                lappend pins $port
            }
        }
        set low [expr {$start + $slot * $step}]
        set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $low [expr {$low + $step}]]
        incr placed [llength $pins]
        incr slot
    }
}

set all_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr all_ports
    }
}
if {$placed != $all_ports} {
    utl::error FLW 821 "pin groups hold $placed of $all_ports ports"
}
