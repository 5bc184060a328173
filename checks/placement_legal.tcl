# runs beside the sign-off command's legality item, which stopped with an error on the routed top while
# row lines of the die below a fence member held no row (tests/cases/placement_fence_row_gap)
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    puts "placement_legal unknown FAIL"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# bad input: one standard cell moved onto its neighbour's place
if {[info exists ::env(CHECK_OVERLAP)] && $::env(CHECK_OVERLAP)} {
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
        if {$moved == 0} {
            set first $inst
            set moved 1
            continue
        }
        lassign [$first getLocation] x y
        $inst setLocation $x $y
        puts "moved [$inst getName] onto [$first getName]"
        break
    }
}

set status [catch {check_placement -verbose} message]
puts "check_placement: exit $status $message"
puts "placement_legal [$block getName] [expr {$status ? "FAIL" : "PASS"}]"
exit $status
