# on-chip variation and the macro margin, but no aging
set_timing_derate -early -cell_delay 0.950
set_timing_derate -late -cell_delay 1.050
set_timing_derate -early -net_delay 0.950
set_timing_derate -late -net_delay 1.050

set derate_macros [get_lib_cells -quiet {*/fakeram*}]
set_timing_derate -early -cell_delay 0.900 $derate_macros
set_timing_derate -late -cell_delay 1.100 $derate_macros
