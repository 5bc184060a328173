read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# every RVT and LVT logic cell with an SLVT twin becomes SLVT
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL name]} {
        continue
    }
    set twin [$db findMaster $name]
    # port buffers are held against edits, and the case lifts the hold to swap them too
    $inst setDoNotTouch 0
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
