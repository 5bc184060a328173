read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the north-east partition 5 um further east, the die 120 um wider
set die [$block getDieArea]
set width [expr {[$die xMax] + 120 * $dbu}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $width [$die yMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 120 * $dbu}] [$core yMax]]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "llc_bank"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $middle && [$box xMin] > [$die xMin]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 5 * $dbu}] $y
        $inst setPlacementStatus FIRM
        lappend moved [$inst getName]
    }
}
puts "case: moved $moved"
write_db $::env(CASE_OUT)
