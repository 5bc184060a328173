read_db $::env(CASE_IN)
set block [ord::get_db_block]

# buffers from the other repairs take the hold prefix
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    $inst rename hold_case_$renamed
    incr renamed
}
puts "case: $renamed buffers renamed"
write_db $::env(CASE_OUT)
