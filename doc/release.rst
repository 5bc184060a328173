Release 1.0
===========

Release 1.0 is the layout of run ``release_1``: one
``make signoff SIGNOFF_FLAGS=--release`` and one ``make handoff`` from a
clean checkout of commit 9e16ee3 with an empty build folder, on
2026-12-25. Every view that chip integration takes was written by that
``make handoff`` from that run's final databases. The run record is
``runs/release_1.rst``. Both levels came out as in the runs that closed
them, ``bank_route_6`` and ``top_route_9``: the same databases, DEF,
netlists and parasitics byte for byte, and GDS that differ in their date
records alone. The top's run against the release bars was stopped once
before it ended and then ran whole on the same build, with nothing built
again; the record gives both.

What is signed off
------------------

.. list-table::
   :header-rows: 1

   * - level
     - the sign-off command against the release bars
     - the project's own checks
   * - ``llc_bank``, one design placed four times
     - SIGNOFF PASS: every group passed, the timer's audit and the record included
     - all pass
   * - ``llc_slice``, the top with the four banks merged in
     - SIGNOFF FAIL: 28 groups passed, ``placement`` and ``lvs`` failed on the two pending items only
     - all pass

``llc_bank`` is signed off. ``llc_slice`` is not: the release bars allow
no open item, and two items of the top stay open. Both are faults of the
sign-off command at version 1.6d, not of the design, and the project's own
check named in each row stands in for it. Every other group of the top
passed against the release bars: slack 72 of 72 (setup +32.7 ps, hold
+9.4 ps on the bank's views), electrical at SS, TT and FF, ir (0.92% on
``VDD``, 1.24% on ``VSS``), drc (no judged marker), the timer's audit,
equivalence, gate simulation, mutants, levels and record.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause, and what stands in
   * - ``llc_slice:placement:legal``
     - none: the check stops before it reports
     - The command's placement check stops with an out-of-range error on a fence member that stands high above row lines of the die that hold no row at all. The top's north edge fence holds such a cell, since the top's channels carry rows only at their ends and stations. The test case ``tests/cases/placement_fence_row_gap``, one inverter in a fence above six empty lines, stops it the same way and passes with the fence removed, with the gap filled or cut to three lines, or with rows beside the fence on the gap's lines (``make placement-reproduce``, run ``placement_reproduce``). ``make signoff-placement`` runs the router's own placement check, fence membership included, and finds no fault at either level.
   * - ``llc_slice:lvs:wells``
     - 7,248 of the banks' 7,540 n-wells listed as untapped
     - The command counts as taps only the tap master that the top places, while each bank uses its own (9,055 in each bank). In the merged GDS every n-well of each bank holds a tap as in the bank's own GDS, and the bank's own release run finds every n-well tapped. A probe top that places the banks' tap master (run ``tap_probe``, not a closed layout) passes the lvs group with no n-well untapped, which bears that reading out. Taking that master at the top needs a layout run and closure of its own, which release 1.0 does not include.

The margins that are left are thin: flat setup +7.8 ps at SS and the
worst clock slew at 60.0 ps, on the limit. Any later change of the layout
needs the flat timing check again.

The post-route ECO stage of release 1.0 stops with an error when a pin of
the clock trunk is over the slew limit, because it takes the input pin of
a dont-touch trunk buffer off its net to route the net again. A probe
layout met this, and the release layout did not. The stage was mended
after the release, and on the release layout the mended stage writes the
same database.

The top-level mutant check passed with six survivors. A bench case added
after the release catches three of them, and the other three cannot be
seen at the ports (*Function 4: the top's surviving mutants*).

Figures that rest on the bank's abstract or on the SRAM macros' typical
timing views are estimates; *Integration notes*, section Estimates, lists
them.

Faults of release 1.0
---------------------

Four faults were found in release 1.0 after it was declared. Its RTL, its
layout and its views have all four.

.. list-table::
   :header-rows: 1

   * - fault
     - seen at the ports or in the layout
   * - a fill lost to an uncorrectable header or to a partition ID that differs
     - its READ is never answered, and its MSHR and line stay outstanding until ``rst_n``, so eight such fills stop a bank
   * - a bad request header that waits behind an older request
     - the readies fall only once the older request moves on, so a later beat can still pair with an older WRITE, and a request taken in between is dropped with no response
   * - the configuration after ``rst_n`` alone
     - for up to about 160 cycles after the readies rise, requests are looked up under the reset configuration (ALLOC_EN 1, every mask 0xFFFF) while APB shows another
   * - the ``pclk`` trunk
     - its nets to the sixteen WAYMASK clock gates run on M2 to M5, off the trunk layers, and the trunk check left them out

The RTL, the bench and the flow of later commits mend all four (runs
``function_5``, ``top_route_10`` to ``top_route_15``). Their layout, that
of run ``top_route_15``, is signed off at both levels: each ended in
SIGNOFF PASS against the release bars (the bank in ``top_route_11``, the
slice in ``top_route_15``). That layout also avoids the two faults of the
sign-off command that keep the slice of release 1.0 open: its channels
carry rows with no cell on the row lines that held none, and most of its
taps are of the banks' tap master. It is not part of release 1.0, and no
release has been built from a clean checkout of it.

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release run
   * - flat setup and hold across both levels, every mode, SS and FF, fresh and aged
     - not negative
     - setup +7.8 ps at SS; hold +6.7 ps aged at FF, +10.9 ps at FF, +18.9 ps at SS
   * - insertion delay, flat, SS
     - at most 595 ps
     - 569.8 ps
   * - skew, flat
     - at most 100 ps
     - 68.0 ps at SS, 42.8 ps at FF
   * - clock slew at every pin of the tree
     - at most 60 ps
     - 60.0 ps
   * - clock trunk off M5-M6 in the bank, M6-M7 at the top
     - none
     - 0 segments; 3,503.8 um of trunk in the bank, 4,189.7 um at the top
   * - hold-cell area: bank, top
     - under 10%
     - 5.90%, 7.36%
   * - SLVT share: bank, top, whole
     - at most 25%
     - 10.9%, 15.9%, 12.8%
   * - idle standard-cell power against full load
     - at most 15%
     - 11.19%
   * - static IR drop of the top, own check
     - at most 2%
     - 1.22% on ``VDD``, 1.55% on ``VSS``
   * - static IR drop of the top, the sign-off's ir group
     - at most 2%
     - 0.92% on ``VDD``, 1.24% on ``VSS``
   * - setup and hold of the top on the bank's views, the sign-off's slack group
     - not negative
     - +32.7 ps and +9.4 ps, 72 of 72 items
   * - slew and load at every pin of the top
     - at most 100 ps
     - no pin over at SS, TT or FF; worst slew 99.3 ps at SS
   * - DRC of the merged top
     - no judged marker
     - none; 346,696 markers in the 16 rules that the command counts as stock

Views
-----

``make handoff`` wrote and checked every view that *Integration notes*,
section Hand-off views, lists, in 366 s: the GDS of the bank and of the
slice with the four banks merged in, the netlists of both levels with and
without physical-only cells, the constraints of each level, mode and
corner, the bank's port budgets, the parasitics of each level and corner,
the bank's and the slice's abstracts with a Liberty view for each corner,
and the scan description of each level. The views are built by make from
the committed files and are not committed. ``MANIFEST.txt`` in the folder
names commit 9e16ee3 and gives the size and SHA-256 of every source and
view; the bank GDS's begins 798ad3c0c20d and the slice GDS's 0621febbefb1.
