Release 1.0
===========

This note is a draft: release 1.0 is not declared yet, since the top's run
against the release bars had not ended when it was stopped. It is to be
declared once that run has ended on the same build, and is to be the
layout of run ``release_1``: one
``make signoff SIGNOFF_FLAGS=--release`` and one ``make handoff`` from a
clean checkout of commit 9e16ee3 with an empty build folder, on
2026-12-25. Every view that chip integration takes was written by that
``make handoff`` from that run's final databases. The run record is
``runs/release_1.rst``. Both levels came out as in the runs that closed
them, ``bank_route_6`` and ``top_route_9``: the same databases, DEF,
netlists and parasitics byte for byte, and GDS that differ in their date
records alone.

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
     - no verdict: the run was stopped before it ended; every group that had ended passed but the two pending items
     - all pass

``llc_bank`` is signed off. ``llc_slice`` is not: the release bars allow
no open item, and two items of the top stay open. Both are faults of the
sign-off command at version 1.6d, not of the design, and the project's own
check named in each row stands in for it.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause, and what stands in
   * - ``llc_slice:placement:legal``
     - none: the check stops before it reports
     - The command's placement check stops with an out-of-range error on any fence member on a row line above a gap between runs of rows; the top's north edge fence holds such a cell, and the test case ``tests/cases/placement_fence_row_gap``, one inverter in such a fence, stops it the same way, while it passes with the fence removed or the gap filled (``make placement-reproduce``, run ``placement_reproduce``). ``make signoff-placement`` runs the router's own placement check, fence membership included, and finds no fault at either level.
   * - ``llc_slice:lvs:wells``
     - 7,248 of the banks' 7,540 n-wells listed as untapped
     - The command counts as taps only the tap master that the top places, while each bank uses its own (9,055 in each bank). In the merged GDS every n-well of each bank holds a tap as in the bank's own GDS, and the bank's own release run finds every n-well tapped. One tap master for both levels should avoid the fault if that reading is right; that needs a new top floorplan and layout run and has not been tried.

The margins that are left are thin: flat setup +7.8 ps at SS and the
worst clock slew at 60.0 ps, on the limit. Any later change of the layout
needs the flat timing check again.

Figures that rest on the bank's abstract or on the SRAM macros' typical
timing views are estimates; *Integration notes*, section Estimates, lists
them.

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
