Run stack_probe
===============

A probe of the top's floorplan, on 2026-12-26, run beside the ECO stage of
``top_route_12``: on ``top_route_11`` the pins over the slew limit and the
worst setup path are on nets that cross the shadow-tag macros. Many of them
are the macros' own read and write data, since the four macros stand in
one row, two pairs facing two columns, and the read-data multiplexer of all
four sits in one column. Does a floorplan in which all four pin edges face
one column take that load off the routes over the macros?

It was built in a scratch clone of commit a6f26b8, with the bank's build
folder copied in (``bank_route_6``'s layout and views), and its changes
were not committed. ``flow/llc_slice/macros.tcl`` placed the macros in two
rows of two about the band's middle: the west pair mirrored at x 229.716
um, the east pair at x 306.980 um, the rows at y 247.056 and 295.920 um,
a 44 um column between them at the channel's middle, and the counter macro
east of the east pair. It closes M1 to M4 over 96 um of the band's 140 um
for 123 um of its length, where the row closes 47 um for 236 um.

Clock tree
----------

With the column at the channel's middle, the tree builder's root drove one
buffer, and the top's clock balancing found no branch on the west side
(``FLW-0865``). A scratch change to ``clock_balance.tcl`` made the split
below such a chain of single buffers. The halves then read 8,826 registers
at 522.8 ps mean arrival on the west side and 12,554 at 521.8 ps on the
east side, against 516.1 and 534.4 ps on the row floorplan. A first try
without ``BANK_ABSTRACT_FROM=final`` took the bank's latency from the
views of the placed bank (3,586.0 ps) and was discarded.

Global route
------------

The same flow and settings as ``top_route_11``, at six threads:

.. list-table::
   :header-rows: 1

   * - figure
     - two rows of two (this probe)
     - one row (``top_route_11``)
   * - overflow of the first routes
     - 84,076 tracks on 26,892 edges
     - 104,707 tracks on 38,696 edges
   * - overflow after the first pass
     - 1,509 tracks
     - 3,325 tracks
   * - final usage of M4 and M6
     - 40.1% and 40.5%
     - 43.6% and 43.7%
   * - setup at SS after the stage's repair
     - -50.1 ps (``u_bank3`` to ``u_return_xbar``, east to west)
     - -67.6 ps

Detailed route
--------------

The router began with 25,802 violations (34,056 on ``top_route_11``) and
reached 37 at its eleventh pass, then stayed between 36 and 166 for more
than twenty passes; it was stopped at 51. 45 of the 54 markers of its last
report stood at x 263 um, the pin edge of the west pair, from y 258 to
316 um, on M4 and M6, and the rest at the east pair's pin edge. Each stack
puts the pins of two macros, about 2,080 in all, on the two edges of one
column.

Outcome
-------

The stacked floorplan eases global routing by about a fifth and takes the
read and write data of the shadow tags off the routes over the macros, but
its column's pin edges did not route within the passes that the flow
allows, so it was not taken further in this session. The top of the four
repairs stayed on the row floorplan, whose misses the ECO stages of run
``top_route_12`` brought down to 5 pins over the slew limit at SS, with
setup met.
