source constraints/llc_bank.sdc

# the first clock gate by name drives a heavy extra load, which slows the edges and the arrivals of its branch
set gate [lindex [sta::sort_by_full_name [get_cells -hierarchical * -filter "is_clock_gate == 1"]] 0]
set_load 150 [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
