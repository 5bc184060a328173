Run top_route_14
================

The top of the four repairs on the routed layout of runs ``top_route_12``
and ``top_route_13`` (RTL of commit ce62ec1, bank of run ``bank_route_6``),
in the same build folder, on 2026-12-27, with the ECO closing stage of
commit 851c429 (``flow/llc_slice/eco_finish.tcl``, ``make
top-eco-finish``) on the database of the further ECO rounds
(``5_5_eco_resume.odb``).

Bank
----

Unchanged: the bank's stages read their inputs unchanged and did not run,
and the GDS that the top merges is the one whose SHA-256 the bank's
sign-off report gives (``f34b3b90d1ac``, ``runs/top_route_11.rst``). The
bank's SIGNOFF PASS against the release bars of that run stands.

What the layout of top_route_13 showed
--------------------------------------

Scratch sessions of the layout tool's timer on the final database of
``top_route_13``, outside the build, read the parasitics that the
sign-off's own extraction had written (its ``parasitics/SS.spef``) with the
slow libraries and the constraints of the functional mode:

- With those parasitics the layout tool's timer gives the sign-off's slews
  (103.02 ps at ``wire238706/A`` against the sign-off's 103.01 ps), so the
  gap between the closing stage and the sign-off lies in the extraction,
  not in the timer.
- For the three nets over the limit both extractions give the same
  resistance and capacitance (``net236180``: 2,698 and 2,723 ohm, 28.4 and
  27.9 fF), but the sign-off's puts more of the capacitance downstream: the
  Elmore delay from the driver to the load, summed over each file's
  resistor tree, is 14 to 34 % larger in the sign-off's file.
- Of the 15 pins over the closing stage's aim of 88 ps by the flow's
  extraction, 12 read within about 1 % in the sign-off's parasitics, or
  lower. Only the three nets over the limit read 8 to 12 % higher.
- Two of the three drivers are RVT buffers (``station_1_scan_mode231``,
  BUFx6f, and ``rebuffer64299``, BUFx5). With each swapped to its SLVT
  twin, which has the same footprint and pins, their loads read 86.3 and
  83.2 ps in the sign-off's parasitics, against 102.1 and 101.8 ps. The
  third, ``net236180`` into ``wire238706/A``, is driven by a BUFx16f of
  SLVT and ran 126 um of wire for a box of 77 um, 27 um of it on M2 and
  M3, along the pin edge of a shadow-tag macro.
- The clock trunk: the inputs of both side roots read 65.45 and 65.38 ps
  in the sign-off's parasitics, over the clock limit of 60 ps, where the
  own clock-slew check, on the flow's extraction, had read 58.9 ps. The
  station drives them over 120 um of M7; the band trunk's wide rule is not
  laid on M6 and M7, so its wire has the least width. With the station of
  SLVT they would still read 63.5 ps.

Closing stage
-------------

Commit 851c429 adds two steps to the stage:

- Before the repair, a repeater of the trunk's master,
  ``clk_trunk_band_entry``, goes on the station's net in the band's top
  rows above the roots, at (284.96, 361.80) um, 78.0 um below the station
  and 41.6 um above the roots. It is legalized with every other cell held,
  takes the clock layers and the band trunk's rule, and its two nets are
  routed before the repair.
- After the repair, the drivers of the pins still over the aim become
  their SLVT twins where they are of RVT or LVT and not on a clock net,
  with no new route.

Six tries, each from the same database at six threads through make:

.. list-table::
   :header-rows: 1

   * - script
     - what was seen by the stage's extraction
   * - SLVT drivers, and every detoured net over the aim routed again held to a quarter over its box (no repeater)
     - two drivers to SLVT and six nets routed again; the route pushed ``net157374`` into a detour of its own (165.6 um of wire for a box of 79.4 um): 1 pin over the limit, 146.6 ps
   * - the same with the repeater, three passes
     - the passes kept pushing neighbours over the macros into detours: 2 pins over, 164.7 ps
   * - only nets with over 20 um on M2 and M3 routed again (two), one pass
     - 4 pins over, up to 138.0 ps
   * - the same, then the closing again for two rounds
     - 1 pin over, 115.8 ps, on a net that those rounds made
   * - the same, the closing again for four rounds, then SLVT drivers again
     - 1 pin over, 108.2 ps
   * - 851c429: the repeater and SLVT drivers, no net routed again
     - 0 pins over at SS and FF; setup at SS +21.1 ps on the views

A seventh try outside the build, with the two nets held to M5 to M7 in
place of a length, left 5 pins over, up to 170.2 ps. Routing a net again
over the shadow-tag macros moves its neighbours there, so the code that
routes detoured nets again stays in the stage but is left off.

The stage's closing rounds (the layout tool's own report)::

    Routed: setup slack 1.235, total 0.000, hold slack 6.797, pins at or over limits 116.
    Round 1 kept: setup slack 23.497, total 0.000, hold slack 6.798, pins at or over limits 29.
    Round 2 kept: setup slack 24.202, total 0.000, hold slack 6.798, pins at or over limits 25.

Ten pins were then over the aim of 88 ps (98.1 ps the worst), and two
drivers became SLVT: ``station_1_scan_mode231`` (BUFx6f) for
``load_slew223476/A`` and ``rebuffer64299`` (BUFx5) for
``rebuffer185516/A``. The stage took 279 s; its summary::

    eco summary slew slow: 5 0 134.84 -> 0 0 0.0
    eco summary slew fast: 2 0 117.72 -> 0 0 0.0
    eco summary setup_func_slow: 25.9 -> 21.1 ps
    eco summary hold_func_slow: 28.1 -> 28.1 ps
    eco summary setup_func_fast: 352.1 -> 351.5 ps
    eco summary hold_func_fast: 10.5 -> 10.5 ps
    eco summary setup_func_aged_fast: 342.3 -> 341.3 ps
    eco summary hold_func_aged_fast: 9.5 -> 9.5 ps
    eco summary router violations: 0

``make top-final`` then ran the fill, the final report and the GDS merge
in 117 s. ``doc/images/top_routed.png`` was drawn from its final DEF by
``make pictures``.

The same scratch reading of the sign-off's parasitics, on this run's
final database with the parasitics of its sign-off run::

    clk_trunk_band_entry/A     slew 33.07
    clk_trunk_west_root/A      slew 22.61
    clk_trunk_east_root/A      slew 22.56
    wire238706/A               slew 103.22
    load_slew223476/A          slew 86.28
    rebuffer185516/A           slew 83.27

So the clock trunk and two of the three pins are mended, and
``wire238706/A`` is not.

The top's whole clock tree read the same way (every pin on a clock net of
the top, 24,815 pins, the banks' own trees left out) has its worst slew at
``u_bank3/clk``, 53.5 ps at SS, and no pin over 60 ps.

Own checks
----------

The own checks and their bad inputs ran on the final layout beside the
top's sign-off run, in two streams. A first start of them ran twice at
once by mistake, from two driver scripts, and its sessions read each
other's half-written files (no parasitics file, ORD-2008); both were
stopped and the checks were run again once, from the start. All passed,
and every bad input failed as expected. From ``make signoff-timing`` on
the flat slice and the other checks::

    setup_wns_ps func slow 18.7 limit 0 PASS
    setup_wns_ps func_aged slow 18.7 limit 0 PASS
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

The worst clock slew is now in the banks' trees (56.0 ps at their clock
gates); on ``top_route_13`` it was 58.9 ps at the trunk's side roots. The
repeater adds 13.0 ps of insertion delay (571.2 ps against 558.2 ps).

Sign-off of the top
-------------------

``signoff run signoff/llc_slice.toml -j 10 --record`` ran on the final
layout from 03:59 to 06:41 (9,764 s to its drc group), beside the own
checks and a CI pre-check, with the pending list as it stood at commit
5a3ae51. A first start with ``--release --record`` was refused at once
(the release bars compare with the record, so the record is written in a
run of its own); the release bars were not run on this layout. The run's
verdict lines::

    PASS  size         2 of 2 items passed, 87 s
    OPEN  placement    3 of 4 items passed, 223 s
    PASS  gatesim      24 of 24 items passed, 1700 s
    PASS  mutants      2 of 2 items passed, 2153 s
    OPEN  electrical   17 of 25 items passed, 2270 s
            fail slew/func/SS: 1 pins over; worst wire238706/A 0.1032 ns (at most 0.1)
            fail slew/func/TT: 1 pins over; worst wire238706/A 0.1004 ns (at most 0.1)
    PASS  slack        72 of 72 items passed, 2306 s
    OPEN  lvs          6 of 7 items passed, 3302 s
    PASS  ir           2 of 2 items passed, 6003 s
    PASS  sdc          43 of 43 items passed, 6743 s
    PASS  routing      6 of 6 items passed, 7376 s
            note: nothing fails under the pending row llc_slice:routing in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 9764 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/excepted_endpoints: nothing fails under the pending row llc_slice:record:excepted_endpoints: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL llc_slice (not signed off): 26 passed; failed: record; open: placement, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults

(The electrical lines are the same in the modes ``func_aged``, ``shift``
and ``shift_aged``; the other groups that passed were lock, structure,
design, bench, grid, coverage, equiv, crossings, macros, rtl, parasitics,
corners, power, exceptions, clocks and constrained.)

- slack: setup +40.5 ps at SS and hold +8.3 ps at the aged fast corner, on
  the bank's views.
- electrical: one pin, ``wire238706/A``, at 103.2 ps at SS and 100.4 ps at
  TT in every mode, none at FF. The other two pins of ``top_route_13`` are
  under the limit.
- drc: 0 violations in the rules that it judges over the 673 windows of
  its deck; 349,769 markers lie in 15 rules that stock blocks break too,
  and are not judged.
- routing: 6 of 6 items. On ``top_route_12`` its checker had found 310
  markers in five of its six strips; the pending row
  ``llc_slice:routing`` is taken out, and ``tests/cases/route_checker_window``
  stays as the record of the checker's area dependence.
- lvs: 6 of 7, no short and no open among 149,922 nets; the n-well item
  lists 7,240 n-wells of the banks, the tool row.
- placement: the legal item stops in the command, the tool row.
- ir: 0.917 % on VDD and 1.234 % on VSS, at the band's counter SRAM.
- size: 51,675 cells (at most 54,000); power 249.9 mW.
- record: the run wrote the top's 19 main figures to ``runs/signoff.csv``
  (setup slack +40.5 ps, hold slack +8.3 ps, 249.9 mW, 9,564 excepted
  endpoints, 202,250 timed endpoints, 2,770,773 um of wire, 20,062 um2 of
  cell area), and the item failed only on its pending row, which is taken
  out.

The lock and design groups of both levels passed again on the final
pending list.

Open
----

- ``wire238706/A`` is over the slew limit by the sign-off's extraction.
  Closing it needs a layout with fewer nets over the shadow-tag macros or
  a straight route for that net that does not push its neighbours into
  detours; every route of it tried here did.
- The placement and n-well items stay tool rows of signoff 1.6d.
- The own checks time the layout on the flow's extraction, which reads
  less slew than the sign-off's on long M6 and M7 nets (above); the clock
  figures from the sign-off's parasitics were read in a scratch session,
  which no own check repeats.
