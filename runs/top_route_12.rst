Run top_route_12
================

The top of the four repairs on the routed layout of run ``top_route_11``
(RTL of commit ce62ec1, bank of run ``bank_route_6``), in the same build
folder, on 2026-12-26, with the post-route ECO stage of commit e0e4f4b and
the further ECO rounds of commit cbfb84d.

Bank
----

Unchanged: the bank's stages read their inputs unchanged and did not run,
and the GDS that the top merges is the one whose SHA-256 the bank's
sign-off report gives (``f34b3b90d1ac``, ``runs/top_route_11.rst``). The
bank's SIGNOFF PASS against the release bars of that run stands. Its bench,
gate-simulation, coverage and mutant groups had run with the top RTL and
bench of commit 0aa9811; they were run again on the final RTL and bench
with ``signoff run signoff/llc_bank.toml -j 3 --only
bench,gatesim,coverage,mutants`` (a partial run, no sign-off), and all four
passed::

    PASS  bench        15 of 15 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  gatesim      24 of 24 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1410 s

The mutant check drew the same four survivors as before, 20, 93, 103 and
107 (``runs/function_3.rst``).

Stages before the ECO
---------------------

Synthesis, placement, the tree, global route, detailed route and fill are
those of ``top_route_11``, and were not run again. Commit d93173a changed
``tools/top_pnr.mk``, which the placement stage's key reads whole, only in
its ECO and finish rules; the keys of the placement, tree, global-route and
route stages were computed again from their unchanged recipes and inputs,
each checked first to give the old key from the old file, rather than the
stages being run again.

ECO stage
---------

The stage of commit e0e4f4b was run on ``5_3_fillcell.odb`` at six threads
from a copy of the flow folder whose ECO script is byte for byte the
committed one, with its outputs in a scratch folder; they were copied into
the build folder (``5_4_eco.odb``, its SPEF, reports and log) and the
stage's key was written as the rule computes it. It took about 42 minutes.
Its lines::

    eco trunk: clk_trunk_station_out on the rule clk_trunk_wide
    eco cells: 581 added, 559 resized, 1 moved, 0 removed; 1644 nets changed, 516 wires taken off
    eco route: 44 violations left, the wires of 58 nets taken off
    eco route: 51 violations left, the wires of 60 nets taken off
    eco route: 44 violations left, the wires of 2028 nets within 1 um of them taken off
    eco slew round_1 slow: 84 pins over, 0 of them scan enables, worst 219.3 ps at load_slew154683/A
    eco timing round_1 setup_func_slow: -10.6 ps
    eco slew correction_1 slow: 47 pins over, 0 of them scan enables, worst 217.0 ps at load_slew184303/A
    eco timing correction_1 setup_func_slow: 30.0 ps
    eco slew correction_2 slow: 21 pins over, 0 of them scan enables, worst 212.2 ps at load_slew184748/A
    eco timing correction_2 setup_func_slow: -34.7 ps
    eco slew correction_3 slow: 11 pins over, 0 of them scan enables, worst 215.5 ps at load_slew166933/A
    eco timing correction_3 setup_func_slow: 17.1 ps
    eco summary slew slow: 2075 1558 406.31 -> 11 0 215.48
    eco summary slew fast: 701 537 201.70 -> 7 0 193.25
    eco summary setup_func_slow: 35.3 -> 17.1 ps
    eco summary hold_func_aged_fast: 9.5 -> 9.5 ps
    eco summary router violations: 0

The first round's route ended clean after the wires within 1 um of its 44
markers were taken off, so no full route of every signal wire was needed
(``top_route_11`` took one, and came out with 109 pins over the limit).
The side roots of the partition trunk are no longer among the pins over
their limit.

Further ECO rounds
------------------

The stage of further rounds (``make top-eco-resume``) reads
``5_4_eco.odb`` and writes the ``5_route.odb`` that the finish reads. Each
change of its script is a commit of its own, and each run began from the
same database; the earlier runs were stopped once the script changed:

.. list-table::
   :header-rows: 1

   * - script
     - how far it ran, and what was seen
   * - 7816fb4, in a scratch folder (rounds on the pins over the limit)
     - first round: 6 pins over at SS, setup +30.4 ps; two of the pins were an AO22x1's output and its load, which no buffer change reaches
   * - 30d5af4 (gates upsized), by make
     - first round as before; second round: 7 pins over, 5 of them new
   * - 76a292b (pins over 90 ps), by make
     - first round: 86 pins over 90 ps at SS taken, 98 drivers and nets changed, and 28 pins over 100 ps after its route; reverted (c3c373c)
   * - 78abd15 (six rounds), by make
     - first two rounds as with 30d5af4; stopped in the third
   * - cbfb84d (a gate at its strongest has its net held), by make
     - the run below, whose database the finish read

The rounds that the runs had in common came out the same, to the tenth of
a picosecond and the pin: the stage repeats from the same database and
script. The run of cbfb84d::

    eco slew before slow: 11 pins over, 0 of them scan enables, worst 215.5 ps at load_slew166933/A
    eco slew resume_1 slow: 6 pins over, 0 of them scan enables, worst 199.5 ps at remap222855/A
    eco slew resume_2 slow: 7 pins over, 0 of them scan enables, worst 141.5 ps at rebuffer228659/A
    eco upsize: 0 gates resized: ; 1 nets of gates at their strongest held to their length: _029318_
    eco slew resume_3 slow: 2 pins over, 0 of them scan enables, worst 126.7 ps at load_slew184491/A
    eco slew resume_4 slow: 7 pins over, 0 of them scan enables, worst 199.6 ps at rebuffer101566/A
    eco slew resume_5 slow: 9 pins over, 0 of them scan enables, worst 181.5 ps at load_slew161575/A
    eco slew resume_6 slow: 5 pins over, 0 of them scan enables, worst 134.8 ps at load_slew176082/A
    eco summary slew slow: 11 0 215.48 -> 5 0 134.84
    eco summary slew fast: 7 0 193.25 -> 2 0 117.72
    eco summary setup_func_slow: 17.1 -> 25.9 ps
    eco summary hold_func_aged_fast: 9.5 -> 9.5 ps
    eco summary router violations: 0

Setup at SS stayed between +25.9 and +31.0 ps after every round. The slew
misses did not converge: each round mends the pins that it is given, and
its route pushes a few other nets that cross the shadow-tag macros over the
limit (the third round left 2 pins, the fourth 7, all new). The five pins
left at SS, two of them also at FF::

    load_slew176082/A   134.84 ps
    rebuffer113247/A    110.96 ps
    rebuffer103341/A    107.18 ps
    rebuffer193960/A    104.53 ps
    load_slew173004/A   103.02 ps

Finish
------

``make top-final`` then ran the fill, the final report and the GDS merge
in 128 s, with the bank's GDS as above. ``make pictures`` drew
``doc/images/top_routed.png`` from its DEF.

Own checks
----------

The own checks and their bad inputs ran on this layout beside the top's
sign-off run, in two streams (``make signoff-timing derate-reports
signoff-timing-bad`` and ``make signoff-layout trunk-listing
signoff-placement signoff-scan signoff-reset signoff-power signoff-drop``
with the bad inputs of each). The one that fails, from ``make
signoff-timing`` on the flat slice::

    setup_wns_ps func slow -8.0 limit 0 FAIL
    setup_tns_ps func slow -8.0 endpoints 1 limit 0 FAIL
    setup_wns_ps func_aged slow -8.0 limit 0 FAIL

The path runs from ``u_fill_steer.bank_fill_data[92]`` at the band's east
end through 18 buffers across the band into bank 2, where the bank's own
four hold buffers on that input add 177 ps before
``u_bank2/u_fill.buffer_data[92]``. The ECO stages time the top on the
bank's views, which read the top's worst setup at SS as +25.9 ps, and do
not see this path as the worst. The figures that pass::

    hold_wns_ps func_aged fast 8.8 limit 0 PASS
    hold_wns_ps func fast 10.5 limit 0 PASS
    hold_wns_ps func slow 28.1 limit 0 PASS
    insertion_delay_ps func slow 558.2 limit 595 PASS
    clock_skew_ps func slow 56.9 limit 100 PASS
    clock_skew_ps func fast 41.8 limit 100 PASS
    clock_slew_ps func slow 58.9 limit 60 PASS
    top_minus_bank_arrival_ps func slow late_nominal mean 3.9 range -20.3 to 25.7, a figure with no limit
    derates_in_force func slow PASS
    slvt_share_pct whole 12.3 limit 25 PASS
    hold_buffer_area_pct llc_slice 6.99 limit 10 PASS
    clock_trunk llc_slice clocks clk,pclk layers M6-M7 gates_reached 152 of 152 off_segments 0 unrouted_nets 0 PASS
    placement_legal llc_slice PASS
    scan shift: PASS
    reset: PASS
    idle_power_pct 11.74 limit 15 PASS
    top_drop_pct VDD 1.217 limit 2 PASS
    top_drop_pct VSS 1.542 limit 2 PASS

The bank's own figures are those of ``top_route_11`` (setup +23.6 ps, hold
+8.8 ps, clock slew 56.0 ps). ``make derate-reports`` wrote 24 reports with
every derate in force, with the tolerance of commit b88553b, which counts
the rounding of both delays of an arc; every bad input of the timing,
layout, simulation, power and drop checks failed as expected.

Further rounds beyond six
-------------------------

A scratch run of the same script on the final ``5_route.odb``, outside
the build folder and not used by the finish, took the pins over the limit
at SS from 5 to 3, 3 and 5 in three more rounds, with setup at SS between
+25.5 and +29.6 ps; it was stopped there. More rounds of this kind do not
close the layout.

Sign-off of the top
-------------------

``signoff run signoff/llc_slice.toml -j 9 --release -v`` on this layout
began at 17:30, after the finish, with the pending row of the slack group
taken out (the ECO stages had read setup met) and the electrical row kept.
It was stopped at 19:08, because its drc group, which had read 245 of its
673 windows in about 70 minutes, could not end within the session; the
routing group, the timer's audit (sdc, clocks, constrained, exceptions),
levels, goals and record had not ended either. The groups that had
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  bench        16 of 16 items passed, 162 s
    ERROR placement    3 of 4 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  grid         7 of 7 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  crossings    10 of 10 items passed, 499 s
    PASS  gatesim      24 of 24 items passed, 1234 s
    PASS  parasitics   3 of 3 items passed, 1524 s
    FAIL  electrical   13 of 25 items passed, 1530 s
    PASS  macros       15 of 15 items passed, 1549 s
    PASS  slack        72 of 72 items passed, 1552 s
    PASS  rtl          7 of 7 items passed, 1566 s
    PASS  corners      17 of 17 items passed, 1572 s
    PASS  power        4 of 4 items passed, 1604 s
    PASS  mutants      2 of 2 items passed, 1669 s
    FAIL  lvs          6 of 7 items passed, 2480 s
    PASS  ir           2 of 2 items passed, 3240 s

``signoff run signoff/llc_slice.toml -j 14 --only
routing,sdc,clocks,constrained,exceptions,levels,goals,record --out
build/signoff_top12_rest`` (a partial run, no sign-off) then ran the
groups left without drc, and was stopped in turn at the end of the
session's time for runs, with none of them ended. The routing group had
written the router's reports of five of its six strips, with 310 markers
in all (45, 71, 85, 50 and 59; end-of-line keep-out, end-of-line spacing,
metal spacing, minimum width and corner spacing; 87 on M2, 62 on M3, 51 on
M4, 74 on M5, 26 on M6, 9 on M1 and 1 on M7), among them nets that the
flow's repairs made before the ECO stages (``net173375`` on M2 at x 16.6
um). Every detailed route of the ECO stages ended with no violation in the
router's own report. A scratch probe ran the router's ``check_drc`` over
the strip x 0 to 100 um: the flow's router finds no marker there on the
final database, on ``5_route.odb``, ``5_4_eco.odb`` or the routed database
before the ECO stages, nor on the final DEF read back; the older OpenROAD
that the sign-off command runs finds 145 on that DEF (96 end-of-line
keep-out, 24 metal spacing, 13 end-of-line spacing, 8 corner spacing, 4
minimum width), and the same 145 at the same places on a DEF of the routed
database before the ECO stages (``5_3_fillcell.odb``, the layout of
``top_route_11``), so the ECO stages did not make them. ``release_1``'s
layout passed this group. Which checker is right was not settled, so the markers stand as a miss of this layout in the
pending row ``llc_slice:routing``, not as a tool row. The timer's audit of
the four modes at SS was still running when the run was stopped.

The slack group passes every mode and corner on the bank's views, setup
+39.5 ps at SS (``g_tag[3]`` read data to ``g_tag[2]`` write data) and hold
+8.3 ps at the aged fast corner. The electrical group finds the slew misses
of the pending row: 8 pins at SS, 4 at TT and 3 at FF in every mode, worst
135.4 ps at ``load_slew176082/A`` and 111.1 ps at ``rebuffer113247/A``; no
pin is over its capacitance limit. The ir group reads 0.917% on VDD and
1.234% on VSS. The placement item stopped again on the command's
``vector::_M_range_check`` error, and the lvs group's n-well item listed
7,240 n-wells of the banks as reaching no tap, both as in their tool rows;
lvs found no short and no open among 149,852 nets. The size group counts 51,675 cells, and
the power group 249.9 mW on the workload at TT.
