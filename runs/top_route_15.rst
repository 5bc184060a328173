Run top_route_15
================

The top of the four repairs on the routed layout of runs ``top_route_12``
to ``top_route_14`` (RTL of commit ce62ec1, bank of run ``bank_route_6``),
in the same build folder, on 2026-12-27, with the ECO closing stage of
commit db2eabe (``flow/llc_slice/eco_finish.tcl``, ``make
top-eco-finish``) on the database of the further ECO rounds
(``5_5_eco_resume.odb``), and the pending list of commit 06631dc, which
holds no row.

Bank
----

Unchanged: the bank's stages read their inputs unchanged and did not run,
and the GDS that the top merges is the one whose SHA-256 the bank's
sign-off report gives (``f34b3b90d1ac``, ``runs/top_route_11.rst``). The
bank's SIGNOFF PASS against the release bars of that run stands. Its lock
and design groups passed again on the empty pending list (``--only
lock,design``, a partial run).

What the layout of top_route_14 showed
--------------------------------------

Scratch sessions outside the build, on the final database of
``top_route_14``:

- The layout tool's timer, with the parasitics that the sign-off's own
  extraction had written for that layout (its ``parasitics/SS.spef``), the
  slow libraries and the constraints of the functional mode, read
  103.22 ps at ``wire238706/A``, as the sign-off did. The net into it,
  ``net236180``, runs from ``load_slew237632`` (BUFx16f, SLVT) east of the
  shadow-tag macro ``g_tag[2]`` to ``wire238706`` (BUFx12f, RVT) west of
  ``g_tag[1]``: 28.0 fF of wire and the load's 2.18 fF. ``wire238706``
  only drives ``wire238690``, one row below it, over 1 um of wire.
- With the load's master replaced in the timer alone (the parasitics as
  they were), the pin read:

  .. list-table::
     :header-rows: 1

     * - ``wire238706`` as
       - input capacitance (SS)
       - slew at ``wire238706/A``
     * - BUFx12f (as laid)
       - 2.18 fF
       - 103.22 ps
     * - BUFx10
       - 1.12 fF
       - 96.64 ps
     * - BUFx6f
       - 1.12 fF
       - 96.61 ps
     * - BUFx4f
       - 0.95 fF
       - 95.55 ps
     * - BUFx8
       - 0.80 fF
       - 94.60 ps
     * - BUFx4
       - 0.51 fF
       - 92.82 ps

  The load's own capacitance sits behind the whole wire's resistance, so
  a lighter load mends the pin without a new route of the long net. Of
  these, BUFx10, BUFx6f, BUFx4f and BUFx8 have an input pin whose shapes
  cover those of BUFx12f at the same origin, so the long net's wire still
  lands on it; BUFx2 to BUFx5 do not.
- Routing ``net236180`` again on M6 and M7 only (on the final database,
  ``set_net_routing -layers``, an incremental global route and a detailed
  route) laid it as 110.8 um of wire with none on M2 and M3, and the pin
  read 65.0 ps by the flow's extraction. But the router moved 118 other
  nets, four of them long nets over the same macros that grew by 12 to 35
  um, and 4 pins went over the limit by the flow's extraction, the worst
  108.6 ps (``rebuffer228226/A``). Held to M5 to M7 instead, 6 pins went
  over, the worst 166.1 ps. Neither was taken further.
- Taps: of the top's 7,263 taps (TAPCELL_ASAP7_75t_R, two sites), 4,678
  have a free site on their right before fill, 1,332 more one on their
  left, and 1,253 neither.
- The timer that the sign-off command calls (``openroad`` on the path),
  reading the final DEF with the kit's LEFs and running ``check_placement
  -verbose``, stopped with the range error of the pending row
  (``__n (which is 2179) >= this->size() (which is 654)``). With rows
  added on the 1,535 empty row lines in the channel between the banks'
  columns (x from 279.612 to 290.304 um) it gave no error and no
  violation.

Closing stage
-------------

Commit db2eabe adds three steps to the stage:

- After the SLVT drivers: a pin still over the aim of 88 ps whose driver
  is already SLVT, and which is the input of a buffer whose output net
  holds at most 10 um of wire, has that buffer become the buffer of its
  threshold voltage with the least input capacitance that is no wider and
  whose input pin covers the old pin's shapes. Only the short output net
  is routed again.
- After fill is taken off, before the trunk's last passes and the new
  fill: each of the top's taps becomes TAPCELL_WITH_FILLER_ASAP7_75t_R,
  the banks' tap master, one site wider, where the site to its right or,
  shifted one site, to its left is free.
- After fill: rows with no cell on the die's row lines that held no row,
  in the channel between the banks' columns, between the lowest and the
  highest row, so that the rows' outline stays as it was.

Three starts through make, each from the same database at six threads:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - the light-load step alone, first version
     - stopped with a script error (``get_property`` on the two corners'
       library cells at once); nothing written
   * - the light-load step alone
     - ``wire238706`` BUFx12f to BUFx8, no router violation; 236 s
   * - db2eabe, all three steps
     - as below

A scratch session of the two layout steps on the final database of the
second start first found 41 overlaps in the placement check: the taps at
the rows' ends stand rotated, with their origin on the right, so the
wider master grew to the left over the next cell. The step now sets each
tap's lower left corner after the swap, and the check found none.

The stage's closing rounds are the same as in ``top_route_14``, to the
pin::

    Routed: setup slack 1.235, total 0.000, hold slack 6.797, pins at or over limits 116.
    Round 1 kept: setup slack 23.497, total 0.000, hold slack 6.798, pins at or over limits 29.
    Round 2 kept: setup slack 24.202, total 0.000, hold slack 6.798, pins at or over limits 25.

and the new steps' lines::

    eco finish light load: wire238706 BUFx12f_ASAP7_75t_R to BUFx8_ASAP7_75t_R (input 0.80 fF) for wire238706/A
    eco finish light loads: 1 buffers lighter, 7 pins left as they are: load_slew184491/A load_slew184424/A load_slew184234/A rebuffer100201/A load_slew181879/A rebuffer198293/A load_slew176770/A
    eco finish taps: 6010 of 7263 taps to TAPCELL_WITH_FILLER (4678 widened to the right, 1332 to the left), 1253 with no free site beside them kept
    eco finish rows: 1535 empty rows of 198 sites on the lines that held no row, from 279.612 to 290.304 um, between the rows at 0.27 and 589.14 um

The seven pins left, all driven by SLVT buffers (BUFx12f and BUFx24), are
inputs of BUFx2 to BUFx4, whose input capacitance (0.5 to 0.6 fF) no
lighter buffer of the same pin shapes undercuts; six of them drive 15 to
41 um of wire. By the sign-off's parasitics they read under the limit
(below). The stage took 258 s; its summary::

    eco summary slew slow: 5 0 134.84 -> 0 0 0.0
    eco summary slew fast: 2 0 117.72 -> 0 0 0.0
    eco summary setup_func_slow: 25.9 -> 21.2 ps
    eco summary hold_func_slow: 28.1 -> 28.1 ps
    eco summary setup_func_fast: 352.1 -> 351.5 ps
    eco summary hold_func_fast: 10.5 -> 10.5 ps
    eco summary setup_func_aged_fast: 342.3 -> 341.3 ps
    eco summary hold_func_aged_fast: 9.5 -> 9.5 ps
    eco summary router violations: 0

``make top-final`` then ran the fill, the final report and the GDS merge
in 109 s. ``doc/images/top_routed.png`` was drawn from its final DEF by
``make pictures``. The stage keys were computed again from the recipes
after a change to the stage's header comment alone.

Partial sign-off
----------------

``signoff run signoff/llc_slice.toml --only placement,lvs,electrical,slack
-j 6 --out build/signoff_q15`` on the final layout, with the pending list
of commit db2eabe (the three rows still in it), from 07:50 to 08:25::

    PASS  placement    4 of 4 items passed, 104 s
            note: nothing fails under the pending row llc_slice:placement:legal in signoff 1.6d: remove the row if its fault is mended
    FAIL  electrical   25 of 26 items passed, 1705 s
            fail pending/*: nothing fails under the pending row llc_slice:electrical: remove the row
    PASS  slack        72 of 72 items passed, 1712 s
    PASS  lvs          7 of 7 items passed, 2078 s
            note: nothing fails under the pending row llc_slice:lvs:wells in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF FAIL llc_slice (not signed off): 3 passed; failed: electrical; not run: ...

So every slew and load item of the electrical group passed, and the group
failed only on its pending row; the three rows were taken out (commit
06631dc). Slack: setup +40.5 ps at SS, hold +8.3 ps at the aged fast
corner, as on ``top_route_14``.

The layout tool's timer read that run's parasitics (``parasitics/SS.spef``)
on the final database as above::

    clk_trunk_band_entry/A     slew 33.07
    clk_trunk_west_root/A      slew 22.61
    clk_trunk_east_root/A      slew 22.56
    wire238706/A               slew 94.60
    load_slew223476/A          slew 86.28
    rebuffer185516/A           slew 83.27
    load_slew184491/A          slew 98.18
    load_slew184424/A          slew 97.53

The worst pin at SS is now ``load_slew184491/A``, 98.2 ps, 1.8 ps under
the limit.

Own checks
----------

The own checks and their bad inputs ran on the final layout beside the
partial sign-off, in two streams, from 07:50 to 08:48. All passed, and
every bad input failed as expected. From ``make signoff-timing`` on the
flat slice and the other checks::

    setup_wns_ps func slow 18.7 limit 0 PASS
    hold_wns_ps func_aged fast 8.8 limit 0 PASS
    hold_wns_ps func fast 10.5 limit 0 PASS
    hold_wns_ps func slow 28.1 limit 0 PASS
    insertion_delay_ps func slow 571.2 limit 595 PASS
    clock_skew_ps func slow 55.9 limit 100 PASS
    clock_skew_ps func fast 41.1 limit 100 PASS
    clock_slew_ps func slow 56.0 limit 60 PASS
    top_minus_bank_arrival_ps func slow late_nominal mean 3.8 range -19.8 to 25.2, a figure with no limit
    slvt_share_pct whole 12.3 limit 25 PASS
    hold_buffer_area_pct llc_slice 6.99 limit 10 PASS
    clock_trunk llc_slice clocks clk,pclk layers M6-M7 gates_reached 152 of 152 off_segments 0 unrouted_nets 0 PASS
    placement_legal llc_slice PASS
    route_drc llc_slice PASS
    idle_power_pct 11.75 limit 15 PASS
    top_drop_pct VDD 1.217 limit 2 PASS
    top_drop_pct VSS 1.542 limit 2 PASS

The router's own placement check (``placement_legal``) reads the new rows
and the wider taps and finds no fault.

Sign-off of the top
-------------------

``signoff run signoff/llc_slice.toml -j 10 --release`` ran on the final
layout from 08:33 to 11:10 (8,193 s to its drc group), at commit 06631dc
with the pending list empty, beside the last quarter hour of the own
checks and, later, the hand-off views. Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  placement    4 of 4 items passed, 148 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  crossings    10 of 10 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  macros       15 of 15 items passed, 1426 s
    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  parasitics   3 of 3 items passed, 1736 s
    PASS  electrical   25 of 25 items passed, 1739 s
    PASS  rtl          7 of 7 items passed, 1760 s
    PASS  slack        72 of 72 items passed, 1774 s
    PASS  corners      17 of 17 items passed, 1794 s
    PASS  power        4 of 4 items passed, 1879 s
    PASS  ir           2 of 2 items passed, 2574 s
    PASS  exceptions   3 of 3 items passed, 5016 s
    PASS  clocks       32 of 32 items passed, 5020 s
    PASS  constrained  33 of 33 items passed, 5020 s
    PASS  sdc          43 of 43 items passed, 5028 s
    PASS  lvs          7 of 7 items passed, 5581 s
    PASS  routing      6 of 6 items passed, 6338 s
    PASS  drc          3 of 3 items passed, 8193 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(frozen, rebuilt, antenna and faults were N/A: the configuration freezes
nothing and lists no rebuilt view or fault, and the kit has no antenna
rules.) Its report gives ``"verdict": "PASS"`` and ``"release": true``.

- slack: setup +40.5 ps at SS and hold +8.3 ps at the aged fast corner, on
  the bank's views, as on ``top_route_14``.
- electrical: no pin over the slew or load limit in any mode at SS, TT or
  FF.
- placement: 4 of 4, the legal item among them; the rows' outline is as
  before (core 569.916 x 589.14 um, 335,760 um2), and 142,443 placed cells.
- lvs: 7 of 7, "0 n-wells reach no tap", no short, no open.
- drc: 0 violations in the rules that it judges over the 673 windows of
  its deck; 349,806 markers lie in 17 rules that stock blocks break too,
  and are not judged (349,769 in 15 such rules on ``top_route_14``).
- routing: 6 of 6 items.
- ir: 0.917 % on VDD and 1.234 % on VSS, at the band's counter SRAM.
- size: 51,675 cells (at most 54,000); power 249.9 mW.
- record: 21 of 21 figures within their bounds of ``runs/signoff.csv``,
  which is unchanged (setup slack +40.5 ps, hold slack +8.3 ps, 249.9 mW,
  9,564 excepted endpoints, 2,770,773 um of wire, 20,062 um2 of cell
  area).

Hand-off views
--------------

``make handoff`` wrote and checked every view of the integration notes on
this layout in 347 s (``hand-off views: all written and checked``), from
the working tree at commit 793f555 with only document edits uncommitted;
the slice GDS's SHA-256 begins ``df9915dbb395`` and the bank GDS's
``f34b3b90d1ac``. The views are not committed, and this is not a release
run from a clean checkout.

Open
----

- The top is signed off against the release bars on this build; the
  bank's SIGNOFF PASS against the release bars is that of ``top_route_11``
  on the same bank GDS. Neither level was rebuilt from a clean checkout
  for this layout.
- The own checks time the layout on the flow's extraction, which reads
  less slew than the sign-off's on long M6 and M7 nets; the worst data
  pin reads 98.2 ps at SS by the sign-off's parasitics, 1.8 ps under the
  limit, and the figures from those parasitics were read in scratch
  sessions, which no own check repeats.
- The two faults of the sign-off command at version 1.6d are avoided by
  this layout, not mended; ``tests/cases/placement_fence_row_gap`` (``make
  placement-reproduce``) still reproduces the first.
