Run top_route_13
================

The top of the four repairs on the routed layout of run ``top_route_12``
(RTL of commit ce62ec1, bank of run ``bank_route_6``), in the same build
folder, on 2026-12-26, with the ECO closing stage of commit c148773
(``flow/llc_slice/eco_finish.tcl``, ``make top-eco-finish``) after the
ECO stage and the further ECO rounds of ``top_route_12``.

Bank
----

Unchanged: the bank's stages read their inputs unchanged and did not run,
and the GDS that the top merges is the one whose SHA-256 the bank's
sign-off report gives (``f34b3b90d1ac``, ``runs/top_route_11.rst``). The
bank's SIGNOFF PASS against the release bars of that run stands, and its
bench, gate-simulation, coverage and mutant groups on the final RTL and
bench passed in ``top_route_12``.

Stages before the closing stage
-------------------------------

Synthesis, placement, the tree, global route, detailed route, fill, the
ECO stage and the further ECO rounds are those of ``top_route_12``, and
were not run again. Commits 1cd196a and c148773's tools changes touched
``tools/top_pnr.mk``, which the placement stage's key reads whole, only in
the rules of the further rounds (which now write ``5_5_eco_resume.odb``),
the new closing stage and the finish. The keys of the placement, tree,
global-route, route, ECO and further-round stages were computed again from
their unchanged recipes and inputs, each checked first to give the old key
from the old file, rather than the stages being run again, and the further
rounds' database ``5_route.odb`` was copied to ``5_5_eco_resume.odb``.

ECO closing stage
-----------------

The stage reads ``5_5_eco_resume.odb`` and writes the ``5_route.odb`` that
the finish reads. It runs the layout tool's own closing of routed timing
(``tools/routed_timing.tcl``): slew, load and setup repair on extracted
wires, late long nets first routed again on faster layers, a route and an
extraction after each round, and a round undone when it loses more than it
gains. The repair sees 35 ps more setup uncertainty at the banks' clock
pins (65 ps in place of the constraints' 30 ps), since on ``top_route_12``
the worst path into a bank read +25.3 ps on the bank's views and -8.0 ps
flat. Hold is left to the ECO's own hold step, which times each mode and
corner with its own constraints and found nothing to repair.

Three tries, each from the same database at six threads through make:

.. list-table::
   :header-rows: 1

   * - script
     - repair, and what was seen
   * - e2d3f26 (slew repair with 10 % of the limit in hand, three rounds)
     - 10 pins at or over the limit before, 2 after the first round, 1 after the second, the third undone; 0 pins over 100 ps at SS and FF by the stage's extraction, setup at SS +19.0 ps on the views; the sign-off's electrical group then found 3 pins at SS over the limit, worst 102.1 ps at ``load_slew223476/A`` and 101.8 ps at ``rebuffer185516/A``, none at TT or FF; the own flat timing passed, setup +17.6 ps at SS
   * - the same with 15 % in hand and four rounds (not committed)
     - every round as with 10 %, to the pin and the picosecond: the margin given to the repair changed no repair
   * - c148773 (an aim of 88 ps set as the session's slew limit, four rounds)
     - 116 pins at or over 88 ps before, 29 after the first round, 23 after the second, the third and fourth undone; 0 over 100 ps at SS and FF by the stage's extraction; setup at SS +18.9 ps on the views, hold unchanged (+9.5 ps at the aged fast corner); no router violation

The first try's route ended with no violation after three rounds in
105.5 s of repair; the stage took 3 to 7 minutes in all. Its lines of the
run that the finish read::

    eco summary slew slow: 5 0 134.84 -> 0 0 0.0
    eco summary slew fast: 2 0 117.72 -> 0 0 0.0
    eco summary setup_func_slow: 25.9 -> 18.9 ps
    eco summary hold_func_slow: 28.1 -> 28.1 ps
    eco summary setup_func_fast: 352.1 -> 351.7 ps
    eco summary hold_func_fast: 10.5 -> 10.5 ps
    eco summary setup_func_aged_fast: 342.3 -> 342.2 ps
    eco summary hold_func_aged_fast: 9.5 -> 9.5 ps
    eco summary router violations: 0

``make top-final`` then ran the fill, the final report and the GDS merge
in 131 s. ``doc/images/top_routed.png`` was drawn from its final DEF by
the picture script of ``make pictures``.

Routing check
-------------

On ``top_route_12`` the sign-off's routing group had found 310 markers in
five of its six strips where the router's own check finds none. A window
of 8 by 9 um was cut from that layout's final DEF
(``tests/cases/route_checker_window``, with its generator) and checked
over two areas (``make routing-reproduce``)::

    wide    openroad RESULT markers 8 in_stacks 8
    wide    laypnr   RESULT markers 0 in_stacks 0
    narrow  openroad RESULT markers 0 in_stacks 0
    narrow  laypnr   RESULT markers 0 in_stacks 0

The older checker that the sign-off command runs finds 8 markers (metal
spacing and end-of-line keep-out on M3 of ``net198609`` and ``net198611``)
over the area x 112 to 116 um, y 315 to 320 um, and none over x 113.4 to
114.6 um, y 315.9 to 318.9 um, which holds the same shapes. At each
marker the net's M3 runs from the via of one cut to the via of the next
as one segment of that net's wire, so the metal there is one rectangle:
for ``net198609``, vias at y 318.411 and 318.447 um with M3 from 318.397
to 318.461 um, and the markers lie at 318.425 to 318.433 um, inside it.
Three markers of the top's run were also read: an end-of-line keep-out of
``net191650`` on M2 between two vias whose wire joins them, and minimum
width on patches of ``net191811`` (M5) and ``net66943`` (M3), each of
which overlaps a via's metal of the same net and reaches 1 to 3 nm past
it, so that the two make one rectangle of the layer's width. Both readers give the same shapes for these
nets (a scratch dump of the wires of ``net191650`` from each). The row
``llc_slice:routing`` is therefore a tool row, and ``make
signoff-routing`` stands in for the item: the router's own check over the
whole final layout of each level, which finds no violation on
``top_route_12`` and on this layout, and fails on a short laid into the
bank's database and on a missing database (``make signoff-routing-bad``).

Own checks
----------

The own checks and their bad inputs ran on the final layout beside the
top's sign-off run, in two streams as on ``top_route_12``, with ``make
signoff-routing`` and ``make signoff-routing-bad`` added. All passed, and
every bad input failed as expected. From ``make signoff-timing`` on the
flat slice and the other checks::

    setup_wns_ps func slow 17.6 limit 0 PASS
    setup_wns_ps func_aged slow 17.6 limit 0 PASS
    hold_wns_ps func_aged fast 8.8 limit 0 PASS
    hold_wns_ps func fast 10.5 limit 0 PASS
    hold_wns_ps func slow 28.1 limit 0 PASS
    insertion_delay_ps func slow 558.2 limit 595 PASS
    clock_skew_ps func slow 56.9 limit 100 PASS
    clock_skew_ps func fast 41.7 limit 100 PASS
    clock_slew_ps func slow 58.9 limit 60 PASS
    top_minus_bank_arrival_ps func slow late_nominal mean 3.9 range -20.3 to 25.7, a figure with no limit
    slvt_share_pct whole 12.3 limit 25 PASS
    hold_buffer_area_pct llc_slice 6.99 limit 10 PASS
    clock_trunk llc_slice clocks clk,pclk layers M6-M7 gates_reached 152 of 152 off_segments 0 unrouted_nets 0 PASS
    placement_legal llc_slice PASS
    route_drc llc_bank: 0 violations over the die, by kind:
    route_drc llc_slice: 0 violations over the die, by kind:
    idle_power_pct 11.74 limit 15 PASS
    top_drop_pct VDD 1.217 limit 2 PASS
    top_drop_pct VSS 1.542 limit 2 PASS

The worst flat path at SS runs again from the fill steering into bank 2
(``u_fill_steer.bank_fill_data[124]`` to
``u_bank2/u_fill.buffer_data[124]``), now at +17.6 ps; on the first try of
the closing stage, without the slew aim, the flat figures were the same.

Slew at the three pins over the limit
-------------------------------------

A scratch session on ``5_route.odb`` (the closing stage's output), with
the closing stage's extraction and constraints, read the three pins that
the sign-off's electrical group finds over the limit at SS:

.. list-table::
   :header-rows: 1

   * - pin
     - sign-off
     - the stage
     - driver
     - span between pins, wire by layer
   * - ``wire238706/A``
     - 103.0 ps
     - 93.3 ps
     - BUFx16f (SLVT), a repeater of the closing stage
     - 77 um; 65 um on M6, 15 um on M7, 14 um on M5
   * - ``load_slew223476/A``
     - 102.1 ps
     - 94.7 ps
     - BUFx6f (RVT), ``station_1_scan_mode231``, a buffer of the band's scan-mode net
     - 120 um; 98 um on M7, 22 um on M5
   * - ``rebuffer185516/A``
     - 101.8 ps
     - 90.9 ps
     - BUFx5 (RVT)
     - 105 um; 86 um on M7, 17 um on M5

On these nets the sign-off reads 8 to 12 % more slew than the stage's
extraction, which is more than the 2 to 4 % seen on shorter nets, and the
stage's repair, aimed at 88 ps, left them over its aim. The slew at FF
(99.8 ps at ``wire238706/A``) is close to that at SS, so the wire, not the
driver, sets it.

A scratch probe of the closing stage, outside the build folder and not
used by the finish, first gave the drivers of the 104 pins over the aim of
88 ps the ECO's own strengthening (86 drivers resized, 37 long nets held to
their length; the scan-mode station buffer, a dont-touch cell, left) and
routed them with the ECO's own route. Its detailed route kept 24 to 26
violations over five passes, as the ECO rounds of ``top_route_11`` did,
and the probe was stopped there.

Sign-off of the top
-------------------

``signoff run signoff/llc_slice.toml -j 9 --release -v`` began at 22:10 on
the final layout, beside the own checks and a CI pre-check, with the
pending list as it stood then (the electrical row taken out, the routing
row already a tool row). It was stopped at 23:29, since its drc group had
read 82 of its 673 windows in 47 minutes (about 1.8 a minute, against 3.5
on ``top_route_12``) and the run could not end within the session. The
groups that had ended (``build/signoff_top13_whole.log``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 113 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  structure    7 of 7 items passed, 205 s
    PASS  bench        16 of 16 items passed, 209 s
    PASS  coverage     3 of 3 items passed, 369 s
    ERROR placement    3 of 4 items passed, 372 s
    PASS  grid         7 of 7 items passed, 503 s
    PASS  equiv        6 of 6 items passed, 541 s
    PASS  crossings    10 of 10 items passed, 668 s
    PASS  gatesim      24 of 24 items passed, 1754 s
    PASS  power        4 of 4 items passed, 1835 s
    PASS  parasitics   3 of 3 items passed, 2256 s
    FAIL  electrical   17 of 25 items passed, 2261 s
    PASS  mutants      2 of 2 items passed, 2279 s
    PASS  rtl          7 of 7 items passed, 2294 s
    PASS  slack        72 of 72 items passed, 2316 s
    PASS  corners      17 of 17 items passed, 2341 s
    PASS  macros       15 of 15 items passed, 2466 s
    FAIL  lvs          6 of 7 items passed, 3569 s
    PASS  ir           2 of 2 items passed, 4151 s

The electrical group finds the three pins of the table above at SS and
``wire238706/A`` at 100.2 ps at TT, in every mode; no pin is over its
capacitance limit. The slack group passes every mode and corner on the
bank's views, setup +38.1 ps at SS and hold +8.3 ps at the aged fast
corner. The placement item stopped again on the command's
``vector::_M_range_check`` error, and the lvs group's n-well item listed
7,240 n-wells of the banks as reaching no tap, both as in their tool rows;
lvs found no short and no open among 149,921 nets. The size group counts
51,675 cells, the power group 249.9 mW on the workload at TT, and the ir
group 0.917% on VDD and 1.234% on VSS. The routing group's strips had
written 71 and 45 markers in the first two, as on ``top_route_12``.

The first try of the closing stage had been judged by its own run,
stopped at 21:53 once its electrical group had ended (3 pins at SS, worst
102.1 ps); the third try's layout is the one above.

The drc group then ran on its own on the same layout, ``signoff run
signoff/llc_slice.toml --only drc -j 11 -v --out
build/signoff_top13_drc`` (a partial run, no sign-off; the release bars
take no ``--only``), from 23:39 to 01:36, beside the timer's audit below,
and passed::

    PASS  drc          3 of 3 items passed, 6726 s
            pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 258 rules; markers in .../signoff_top13_drc/drc/violations.txt
            note: the deck ran on 673 of the die's 3363 windows; --seed draws others
            note: 349994 markers lie in 15 rules that stock blocks break too, and are not judged

Its deck read its windows at about 6 to 8 a minute once the layout had
been prepared, which took the first 28 minutes. ``signoff run
signoff/llc_slice.toml --only
sdc,clocks,constrained,exceptions,levels,goals,record -j 4 -v --out
build/signoff_top13_rest`` (a partial run) ran beside it from 23:39 to
01:51. The timer's audit of the four modes at SS took about 54 minutes a
mode, two side by side::

    PASS  exceptions   3 of 3 items passed, 7897 s
    PASS  clocks       32 of 32 items passed, 7900 s
    PASS  constrained  33 of 33 items passed, 7903 s
    PASS  sdc          43 of 43 items passed, 7912 s
    PASS  levels       1 of 1 items passed, 1 s
    ERROR goals        0 of 3 items passed, 0 s
    FAIL  record       4 of 5 items passed, 0 s
            fail excepted_endpoints: 9564, recorded as 9464 (within 0.02)

The goals group gave no verdict, since a run with ``--only`` measures none
of the bench's or the layout's figures that its goals read (it names
``bench_requests_per_kcycle``, ``bench_hit_latency_cycles`` and
``die_area_um2`` as not measured). The record group compares the run's
figures with ``runs/signoff.csv``, which the top's whole run with
``--record`` on ``top_route_8`` wrote; the audit now counts 9,564 excepted
endpoints against the 9,464 recorded, and that item stands in the new
pending row ``llc_slice:record:excepted_endpoints`` until a whole run with
``--record`` on a closed top. The routing group was not run again, since
its item is a tool row. The lock and design groups of both levels passed
on the final pending list (``--only lock,design``).

So on this layout every group of the top's sign-off has been run, in the
whole run or in these partial runs, but for routing, whose item is a tool
row, and goals, which a partial run cannot judge; all passed but
electrical, the placement and n-well tool items, and the record item.
