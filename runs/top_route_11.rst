Run top_route_11
================

The top of commit ce62ec1 (RTL, with the wait of each miss kept by the
miss tracker) and c1b9612 (flow and checks), on the bank of run
``bank_route_6``, in the build folder of run ``top_route_10``, on
2026-12-26. It is the layout of the four repairs. It is not closed.

Bank
----

The bank's flow came out as in ``bank_route_6``: placed database, final
DEF and netlist with the SHA-1 sums that ``release_1`` lists. Its stages
ran again twice during the session, because the bank's synthesis stage
also reads the top's RTL files, and each time wrote the same DEF and
netlist and a GDS that differed only in its date records. The bank's
sign-off read the GDS written at 10:36, whose SHA-256 its report gives
(``f34b3b90d1ac``); the later copy was given that file's date records back
by a scratch script (every structure and the library carry one date, and
one second matched), and the top was merged again from it, so that the top
holds byte for byte the bank GDS that the bank's sign-off passed.

``signoff run signoff/llc_bank.toml -j 8 --release``, started at 09:31 on
the layout above, ended in SIGNOFF PASS in 11,454 s with every group
passed (setup slack +24.2 ps, hold +8.3 ps, power 53.41 mW)::

    PASS  electrical   25 of 25 items passed, 1487 s
    PASS  slack        72 of 72 items passed, 1494 s
    PASS  gatesim      24 of 24 items passed, 2007 s
    PASS  drc          3 of 3 items passed, 2572 s
    PASS  mutants      2 of 2 items passed, 2763 s
    PASS  sdc          42 of 42 items passed, 11454 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group compared the run with ``runs/signoff.csv``, which had
taken the bench's later load and idle windows (the readies now wait for the
resend of the configuration) before the group read it; the power figure
stayed within its 2% (53.41 against 53.62 mW).

Its bench, gate-simulation, coverage and mutant groups ran the slice's
bench with the top RTL and bench of commit 0aa9811, that is with the wait
table in the fill steering and without the bench's step check of the wait
count; the bank's own RTL and layout are those of later commits too. They
were not run again on the final top RTL.

Top layout
----------

Synthesis gave 51,697 cells (the sign-off's size group counts 51,675,
buffers and ties aside, against the limit of 54,000). Placement took
240 s, the tree 74 s, global route 73 s with no overflow (setup -67.6 ps
at SS with the derates in the stage report) and detailed route 827 s with
no violation. Before the ECO stage the routed layout read setup +35.3 ps
at SS and hold +9.5 ps aged at FF. The ECO stage (about 72 minutes, three
detailed routes, two of them of every signal wire after 33 to 39
violations were left) ended with no router violation and::

    eco slew round_1 slow: 109 pins over, 0 of them scan enables, worst 234.3 ps at rebuffer131001/A
    eco slew strengthen_1 slow: 55 pins over, 0 of them scan enables, worst 224.0 ps at rebuffer130769/A
    eco summary slew slow: 2075 1558 406.31 -> 46 0 301.59
    eco summary slew fast: 701 537 201.70 -> 31 0 295.42
    eco summary setup_func_slow: 35.3 -> -59.5 ps
    eco summary hold_func_aged_fast: 9.5 -> 9.3 ps
    eco summary router violations: 0

So the layout misses the slew limit at 46 pins at SS and setup at SS by
59.5 ps, which the second strengthening round's route made (the stage
does not read setup between its rounds). The strengthening also listed
the inputs of the partition trunk's side roots, ``clk_trunk_east_root/A``
and ``clk_trunk_west_root/A``, as over the limit; they are dont-touch and
left to the clock checks.

Own checks
----------

The own checks and their bad inputs ran on this layout beside the top's
sign-off run. The lines that fail, from ``make signoff-timing``::

    setup_wns_ps func slow -59.5 limit 0 FAIL
    setup_tns_ps func slow -475.2 endpoints 10 limit 0 FAIL
    clock_slew_ps func slow 60.3 limit 60 FAIL
    setup_wns_ps func_aged slow -59.5 limit 0 FAIL
    clock_slew_ps shift slow 60.3 limit 60 FAIL

The worst setup path runs from ``u_partition_ctrl.u_shadow.g_tag[3]`` to
the counter macro of the shadow tags, both in the band's middle, whose
nets cross the shadow-tag macros. The figures that pass::

    hold_wns_ps func_aged fast 8.8 limit 0 PASS
    hold_wns_ps func fast 11.1 limit 0 PASS
    hold_wns_ps func slow 29.0 limit 0 PASS
    insertion_delay_ps func slow 560.3 limit 595 PASS
    clock_skew_ps func slow 56.8 limit 100 PASS
    clock_skew_ps func fast 42.1 limit 100 PASS
    top_minus_bank_arrival_ps func slow late_nominal mean 4.4 range -17.5 to 25.0, a figure with no limit
    slvt_share_pct whole 12.3 limit 25 PASS
    hold_buffer_area_pct llc_slice 6.99 limit 10 PASS
    clock_trunk llc_bank clocks clk layers M5-M6 gates_reached 555 of 555 off_segments 0 unrouted_nets 0 PASS
    clock_trunk llc_slice clocks clk,pclk layers M6-M7 gates_reached 152 of 152 off_segments 0 unrouted_nets 0 PASS
    placement_legal llc_slice PASS
    scan shift: PASS
    reset: PASS
    idle_power_pct 11.75 limit 15 PASS

``make derate-reports`` failed on the top's views in ``shift`` at SS and
``shift_aged`` at SS on one arc: ``early clock net_delay 0.525 0.554 0.948
0.950 differs clkbuf_6_15_0_edge_clk221/A``. The net's delay is about half
a picosecond, and the factor read from the report's three decimals falls
outside the check's tolerance; every other arc of every mode agrees with
its derate file. This is a weakness of the check's tolerance on very short
nets, not a missing derate, and is listed, not waived. The own static drop
of the top read 1.217% on ``VDD`` and 1.542% on ``VSS`` (limit 2%), and
every bad input of the own checks failed as expected.

Sign-off of the top
-------------------

``signoff run signoff/llc_slice.toml -j 8 --release -v`` on this layout
began at 13:25, beside the own checks and a pre-check of CI in another
clone, and was stopped at the end of the session's time for runs, with
no verdict. The groups that had ended::

    PASS  size         2 of 2 items passed, 72 s
    PASS  bench        16 of 16 items passed, 174 s
    ERROR placement    3 of 4 items passed, 199 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 444 s
    PASS  crossings    10 of 10 items passed, 558 s
    PASS  gatesim      24 of 24 items passed, 1472 s
    PASS  power        4 of 4 items passed, 1807 s
    PASS  macros       15 of 15 items passed, 1829 s
    PASS  rtl          7 of 7 items passed, 1948 s
    PASS  parasitics   3 of 3 items passed, 1992 s
    FAIL  electrical   13 of 25 items passed, 1996 s
    FAIL  slack        70 of 72 items passed, 2031 s
    PASS  corners      17 of 17 items passed, 2056 s
    PASS  mutants      2 of 2 items passed, 2105 s
    FAIL  lvs          6 of 7 items passed, 3198 s

The size group counts 51,675 cells against 54,000. The placement item
stopped on the same ``vector::_M_range_check`` error as in every run
before (its pending row). The electrical group finds 46 pins over the slew
limit at SS, 33 at TT and 32 at FF in every mode, worst 295.7 ps at
``load_slew158288/A``, and the slack group setup -48.1 ps at SS in
``func`` and ``func_aged`` from ``u_partition_ctrl.u_shadow.g_tag[3]`` to
the counter macro, 10 of 49,344 endpoints; both are misses of the layout
and stand in ``signoff/pending``. Gate simulation passed on the final
netlists of both levels with the bench of the final commit, the mutant
check caught 28 of 30 and 19 of 20 (``runs/function_5.rst``), and the
power group read 249.9 mW on the workload at TT.

The lvs group passed every item but the n-well item, which lists 7,240
n-wells of the banks as reaching no tap, the fault of the command's tap
count in its pending row, with no short and no open among 149,845 nets.
The groups ir, drc, routing, the timer's audit (sdc, clocks, constrained,
exceptions), levels, goals and record had not ended when the run was
stopped, so they have no verdict on this layout.
