Run release_1
=============

The clean run of release 1.0: a fresh clone of commit 9e16ee3 with an empty
build folder, and in it ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff HANDOFF_RUNS="release_1 release_1"``, on 2026-12-25. No file
of an earlier build was read. The bank's and the top's flows ran at the
make include's default of four threads, the bank's sign-off at ``-j 8``
beside the top's flow and the own checks, and the top's sign-off at
``-j 12`` after them. The top's sign-off was stopped at the end of that session
before it ended, and ran whole again as a command of its own in the same
clone and build folder in the next session, with nothing built again (section Sign-off,
release bars).

Layouts
-------

Both levels came out as in the runs that closed them. The
bank's placed database, routed DEF and netlist are those of
``bank_route_6``; its GDS differs from the one that ``bank_route_6``
signed in its date records alone (the library's and 282 structures'
creation dates; 9,946,461 records compared one by one with a scratch
script that is not committed). The top's placed, clock-tree,
global-route, detailed-route and fill databases and its final DEF, netlist
and parasitics are those of ``top_route_9``, and its merged GDS differs
from that of ``top_route_9`` in its date records alone (the library's and
324 structures'; 34,282,619 records compared). In this run the bank's
sign-off and the top's merge read the same bank GDS file. The SHA-1 sums
compared::

    llc_bank  3_place.odb  b53ee7d7be459996  same in bank_route_6
    llc_bank  6_final.def  497c89404e1666b9  same in bank_route_6
    llc_bank  6_final.v    202d8c60e07ae742  same in bank_route_6
    llc_slice 3_place.odb  f819bb592d333999  same in top_route_9
    llc_slice 5_route.odb  b62058d4a81205b2  same in top_route_9 (5_3_fillcell.odb)
    llc_slice 6_final.def  45462831bb0b5944  same in top_route_9
    llc_slice 6_final.v    051626dbd55f6d60  same in top_route_9
    llc_slice 6_final.spef 4307b84086b56d70  same in top_route_9

The ECO stage ended as in ``top_route_9``::

    eco summary slew slow: 7490 6345 297.74 -> 0 0 0.0
    eco summary slew fast: 1032 853 152.92 -> 0 0 0.0
    eco summary setup_func_slow: 30.3 -> 30.1 ps
    eco summary hold_func_aged_fast: 10.1 -> 10.1 ps
    eco summary router violations: 0

Stage times
-----------

The bank's flow took about 8 minutes (its detailed route 118 s). The top's
stages ran beside the bank's sign-off, eight of whose tools took cores at
once, and took longer than in ``top_route_8``: placement 489 s, tree
188 s, global route 161 s, detailed route 2,224 s, ECO 1,534 s and final
views 113 s, about 80 minutes from the top's synthesis (36 s) to its GDS.
The own checks and their bad inputs then ran for 1 h 34 min, also beside
the bank's sign-off, and ``make handoff`` beside them. The top's sign-off
began 37 minutes after the own checks ended, when the bank's report was
written.

Own checks
----------

Every own check and every bad input ran once in ``make signoff``. The
verdict files of the flat timing, derate, power and trunk checks and the
verdict lines of the layout checks are those of ``top_route_9`` line for
line, compared as files, and the drop figures are the same. The lines that
the README's table takes::

    hold_wns_ps func_aged fast 6.7 limit 0 PASS
    hold_wns_ps func fast 10.9 limit 0 PASS
    top_minus_bank_arrival_ps func fast late_nominal mean 4.6 range -14.1 to 23.2, a figure with no limit
    setup_wns_ps func slow 7.8 limit 0 PASS
    hold_wns_ps func slow 18.9 limit 0 PASS
    clock_slew_ps func slow 60.0 limit 60 PASS
    top_minus_bank_arrival_ps func slow late_nominal mean 14.5 range -9.2 to 41.4, a figure with no limit
    insertion_delay_ps func slow 569.8 limit 595 PASS
    clock_skew_ps func slow 68.0 limit 100 PASS
    hold_buffer_area_pct llc_slice 7.36 limit 10 PASS
    slvt_share_pct whole 12.8 limit 25 PASS
    clock_trunk llc_bank layers M5-M6 gates_reached 555 of 555 off_segments 0 unrouted_nets 0 PASS
    clock_trunk llc_slice layers M6-M7 gates_reached 135 of 135 off_segments 0 unrouted_nets 0 PASS
    placement_legal llc_bank PASS
    placement_legal llc_slice PASS
    idle_power_pct 11.19 limit 15 PASS
    top_drop_pct VDD 1.221 limit 2 PASS
    top_drop_pct VSS 1.547 limit 2 PASS
    scan shift: PASS
    reset: PASS

Sign-off, release bars
----------------------

``llc_bank`` ran whole against the release bars at ``-j 8``, beside the
top's flow and the own checks, in 12,664 s, and ended in SIGNOFF PASS:
every group passed, the timer's audit (``sdc``, ``exceptions``, ``clocks``,
``constrained``) and ``record`` included, with setup slack +24.2 ps, hold
slack +8.3 ps and a static drop of 0.24%. Its log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 575 s
    PASS  bench        15 of 15 items passed, 1024 s
    PASS  coverage     3 of 3 items passed, 1076 s
    PASS  equiv        6 of 6 items passed, 1192 s
    PASS  crossings    4 of 4 items passed, 1207 s
    PASS  parasitics   3 of 3 items passed, 1397 s
    PASS  electrical   25 of 25 items passed, 1399 s
    PASS  slack        72 of 72 items passed, 1405 s
    PASS  corners      17 of 17 items passed, 1406 s
    PASS  rtl          7 of 7 items passed, 1642 s
    PASS  routing      6 of 6 items passed, 1656 s
    PASS  power        3 of 3 items passed, 1748 s
    PASS  macros       15 of 15 items passed, 1903 s
    PASS  ir           2 of 2 items passed, 2304 s
    PASS  gatesim      24 of 24 items passed, 3090 s
    PASS  drc          3 of 3 items passed, 3763 s
    PASS  mutants      2 of 2 items passed, 3900 s
    PASS  exceptions   3 of 3 items passed, 12647 s
    PASS  clocks       20 of 20 items passed, 12648 s
    PASS  constrained  33 of 33 items passed, 12649 s
    PASS  sdc          42 of 42 items passed, 12664 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took nearly twice as long as the bank's whole runs before it. Three
of the timer's four audits (``func``, ``func_aged`` and ``shift`` at SS)
began 23 minutes into the run and ended after 95 to 106 minutes, and the
fourth (``shift_aged``) began only when the first of them ended and took
another 92 minutes alone, so the top's sign-off, which waits for the
bank's report, began at 12,664 s. A run at more cores might start all four
audits at once; that was not tried.

``llc_slice`` began its whole run against the release bars at ``-j 12``
once the bank's report was written. That first start had not ended when
the session's time for runs ran out, at about 6,900 s with ``drc`` on 449
of its 673 windows, and was stopped without a verdict. In the next session,
on 2026-12-25 from 14:41, the same command ran whole again in the same
clone and build folder, with nothing built again. The clone had been
brought to commit dc56f0e, whose changes from 9e16ee3 are documents, run
records and the pending list's text; the configuration, the constraints
and every input that the command reads from the build folder are those of
the first start. It ran at ``-j 12`` with nothing else on the machine for
its first 20 minutes and beside a three-thread probe layout (``tap_probe``)
afterwards, in 2 h 6 min, and peaked at 26.5 GB. Its log, without the
notes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 138 s
    PASS  structure    7 of 7 items passed, 167 s
    PASS  design       14 of 14 items passed, 168 s
    ERROR placement    3 of 4 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 319 s
    PASS  grid         7 of 7 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  crossings    10 of 10 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 1005 s
    PASS  macros       15 of 15 items passed, 1639 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  power        4 of 4 items passed, 1898 s
    PASS  rtl          7 of 7 items passed, 1980 s
    PASS  parasitics   3 of 3 items passed, 2003 s
    PASS  electrical   25 of 25 items passed, 2030 s
    PASS  slack        72 of 72 items passed, 2083 s
    PASS  corners      17 of 17 items passed, 2113 s
    FAIL  lvs          6 of 7 items passed, 3068 s
    PASS  ir           2 of 2 items passed, 5266 s
    PASS  exceptions   3 of 3 items passed, 5996 s
    PASS  clocks       32 of 32 items passed, 5999 s
    PASS  constrained  33 of 33 items passed, 6000 s
    PASS  sdc          43 of 43 items passed, 6006 s
    PASS  routing      6 of 6 items passed, 6332 s
    PASS  drc          3 of 3 items passed, 7542 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL llc_slice (not signed off): 28 passed; failed: placement, lvs; not applicable: frozen, antenna, rebuilt, faults

The two misses are the two pending items, as in every whole run of the top
before: the placement item stopped with ``vector::_M_range_check: __n
(which is 2179) >= this->size() (which is 654)`` in its log, and the lvs
item listed 7,248 n-wells of the banks as reaching no tap. The release
bars allow no open item, so each is a failure here, not an open row. Every
other group passed, among them:

.. list-table::
   :header-rows: 1

   * - group
     - figure
   * - ``slack``
     - setup +32.7 ps (``mem_fill_data[517]`` to ``u_fill_steer.bank_fill_pid[0]``), hold +9.4 ps, 72 of 72 items over the four modes and three corners
   * - ``electrical``
     - no pin over the slew or capacitance limit at SS, TT or FF; worst slew 99.3 ps at SS
   * - ``ir``
     - 0.92% on ``VDD`` and 1.24% on ``VSS``, at the shadow-tag counter macro, with each bank's power from its own run
   * - ``drc``
     - 258 rules on 673 windows; 346,696 markers, all in the 16 rules that the command counts as stock and does not judge
   * - ``levels``
     - the bank's report says PASS
   * - ``record``
     - 21 of 21 figures within 2% of ``runs/signoff.csv``

The mutant group passed with six survivors in its notes (4, 8, 22, 91, 95
and 101). A bench case added later catches 4, 91 and 95, and 8, 22 and
101 cannot be seen at the ports (``runs/function_4.rst``). The ``rtl`` group rests
1,823 of its 71,826 compare points on 20,000 random cycles, as its note
says, and ``equiv`` and ``rtl`` compare with ``scan_en`` and
``scan_mode`` at 0 only.

Hand-off views
--------------

``make handoff`` ran beside the own checks once the top's GDS was written,
and ended with "hand-off views: all written and checked" in 366 s (23
layout sessions, 310 s). ``MANIFEST.txt`` names commit 9e16ee3 and gives
the size and SHA-256 of every source and view; the bank GDS begins
798ad3c0c20d and the slice GDS 0621febbefb1.
