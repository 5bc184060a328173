read_db $::env(CASE_IN)
set block [ord::get_db_block]

# the core cut to its lower half
set core [$block getCoreArea]
set top [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "case: core [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"
write_db $::env(CASE_OUT)
