# usage: tclsh handoff_notes.tcl NOTES RULES FAULTS BANK_DATABASE TOP_DATABASE BANK_VIEWS
lassign $argv notes rules faults bank_database top_database bank_views

set channel [open $faults]
set fault_lines [string trim [read $channel]]
close $channel

set text "Hand-off views of llc_slice and its partition llc_bank

Sources

The views were written from the routed databases $bank_database (llc_bank) and $top_database
(llc_slice). The partition's LEF and timing views were copied from $bank_views, and MANIFEST.txt gives
the size and sha256 of every source and view.

Netlists

NAME.v leaves out the fill, decap and tap cells, and NAME_physical.v contains them. Both contain the
scan chains and the clock tree as routed.

Parasitics

The extraction rules ([file tail $rules]) hold a single process model, so the slow, fast and typical SPEF
of each level are one extraction written under each corner's name. Each SPEF names the nets of the
netlists written from the same database.

Constraints

There is one SDC for each level, mode (func, func_aged, shift, shift_aged) and corner (slow, fast). The
timer wrote it after it had read the level's constraints with the clock tree built and the level's
SPEF, as sign-off reads them, so derates, clocks and port delays stand as numbers. The port delays
count from the register clock pin named by -reference_pin, which is the register nearest the mean
clock arrival.

llc_bank_budgets_MODE_CORNER.txt lists the bank's port delays from the same SDC, in ps, with bus bits
of equal budget joined. For a bank input the max delay is the part of the period that the top's path
from its register to the bank pin may take, and for a bank output it is the part left to the top's path
from the bank pin to its register, both counted from the clock edge at the reference pin.

Timing views and abstracts

Each timing view was written in a session with one corner loaded, in mode func, with scan_en free
(and scan_mode at the slice), without derates, clock source latency or port driving cells. The slice's
views contain the four banks through the bank's view of the same corner. In func the constraints cut
setup from the slice's scan ports, so its scan inputs carry hold checks only, and scan shift at the
chip is timed from the SDC of mode shift. Inputs of the slice that drive nothing carry no check and are
listed in llc_slice_unloaded_inputs.txt.

Scan

NAME_scan.txt lists each chain's scan-in and scan-out port, clock, length and inversion from scan-in
to scan-out, then every flop in shift order from the scan input, and last the registers without scan.
At the slice, chains 0 to 63 run through the banks' chains, whose flops are named under the bank
instance.

Faults of this build

"
if {$fault_lines eq ""} {
    append text "None.\n"
} else {
    append text "$fault_lines\n"
}

set channel [open $notes w]
puts -nonewline $channel $text
close $channel
