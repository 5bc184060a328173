Run top_route_9
===============

The top of commit 216ae6e on the bank of run ``bank_route_6``, with the
bank's views written from its routed database. It differs from run
``top_route_8`` in the post-route ECO stage alone: its stages up to the
detailed route and fill are those of ``top_route_8``, and their saved
databases were taken over. The one change to their inputs, a procedure
added to the router's net hook in ``tools/``, is called by the ECO stage
only, so their stamps were carried over and they were not run again.

The same change made the bank's route and final stages run again in this
build folder. They wrote a DEF and netlist identical to those of
``bank_route_6`` and a GDS that differed only in its date records; the GDS
of the bank's passing run was put back before the top's final stage, so
the top merges byte for byte the bank GDS that the bank's sign-off passed
(SHA-256 beginning 909d05bb7695).

ECO stage
---------

The first round of slew repair is that of ``top_route_8`` and gave the
same layout (25 pins over the limit at SS, 3 at FF, none a scan enable).
The 25 pins are of two kinds:

- 22 pins, inputs and outputs of buffers, on short nets (15 to 22 um between their pins) in
  the band's crowded north middle, whose routes detour: net
  ``net248553`` has 89.5 um of wire, 52 um of it on M2 and M3, and in the
  sign-off's extraction 2.9 kOhm and 19 fF, for 18.4 um between its pins.
  Their drivers are BUFx2 to BUFx4.
- three nets of about 80 um over the shadow-tag macros, where no buffer
  can stand, driven by BUFx12f to BUFx24, with about 150 um of wire each.

Two further rounds of the same buffering repair were tried first (a build
of the stage with three rounds, not committed). Their new buffers landed
in the same crowded middle and detoured in turn::

    eco slew round_2 slow: 39 pins over, 0 of them scan enables, worst 210.0 ps at load_slew250438/A
    eco slew round_3 slow: 46 pins over, 0 of them scan enables, worst 183.9 ps at load_slew250439/A
    eco summary setup_func_slow: 30.3 -> -10.6 ps

The stage as committed runs one round of that repair and then gives the
drivers of the pins still over the limit more strength, in two rounds at
most: a buffer weaker than BUFx12f becomes BUFx12f of its own threshold
voltage, and a net whose driver is already that strong gets a BUFx24 and is
held to a quarter over its pins' box, so that the router takes it first
and straight. From the stage log::

    eco strengthen: 17 drivers resized, 3 long nets held to their length, 0 pins left as they are:
    eco slew strengthen_1 slow: 1 pins over, 0 of them scan enables, worst 102.9 ps at load_slew239339/A
    eco strengthen: 1 drivers resized, 1 long nets held to their length, 0 pins left as they are:
    eco slew strengthen_2 slow: 0 pins over, 0 of them scan enables, worst 0.0 ps at none
    eco summary slew slow: 7490 6345 297.74 -> 0 0 0.0
    eco summary slew fast: 1032 853 152.92 -> 0 0 0.0
    eco summary setup_func_slow: 30.3 -> 30.1 ps
    eco summary hold_func_aged_fast: 10.1 -> 10.1 ps
    eco summary router violations: 0

The stage took 1,387 s (two strengthening routes of 161 s and 21 s after
the first round's 1,053 s) and the final views 118 s.

Results
-------

No router violation is left, and the extracted layout holds no pin over the
slew limit at either corner. The cells are those of ``top_route_8`` (149,353
without fill and macros; 18 of them are now stronger buffers), and the
flow's final report reads 277,751 um2 of design area and setup +29.4 ps on
the bank's views. The own checks pass in full (``make signoff-timing``,
``derate-reports``, ``signoff-layout``, ``trunk-listing``,
``signoff-placement``, ``signoff-scan``, ``signoff-reset``,
``signoff-power`` and ``signoff-drop``, each run once on this layout)::

    setup_wns_ps func slow 7.8 limit 0 PASS
    hold_wns_ps func_aged fast 6.7 limit 0 PASS
    hold_wns_ps func fast 10.9 limit 0 PASS
    hold_wns_ps func slow 18.9 limit 0 PASS
    insertion_delay_ps func slow 569.8 limit 595 PASS
    clock_skew_ps func slow 68.0 limit 100 PASS
    clock_slew_ps func slow 60.0 limit 60 PASS
    top_minus_bank_arrival_ps func slow late_nominal mean 14.5 range -9.2 to 41.4, a figure with no limit
    top_minus_bank_arrival_ps func fast late_nominal mean 4.6 range -14.1 to 23.2, a figure with no limit
    hold_buffer_area_pct llc_slice 7.36 limit 10 PASS
    slvt_share_pct whole 12.8 limit 25 PASS
    clock_trunk llc_slice layers M6-M7 gates_reached 135 of 135 off_segments 0 unrouted_nets 0 PASS
    placement_legal llc_slice PASS
    llc_slice scan: trace exit 0, simulation exit 0, 19 s
    reset: PASS
    idle_power_pct 11.19 limit 15 PASS
    top_drop_pct VDD 1.221 limit 2 PASS
    top_drop_pct VSS 1.547 limit 2 PASS

Flat setup at SS fell from +8.1 to +7.8 ps against ``top_route_8``; the
worst path is the same fill path into bank 2. The worst clock slew is still
60.0 ps, at the limit: the ECO stage leaves the clock nets alone.

Sign-off
--------

A whole run of the command (without ``--record``, so that ``record``
compares this layout's figures with those that ``top_route_8`` wrote) ran
on this layout at ``-j 11`` in the build folder that holds the bank's
passing run, with ``signoff/pending`` holding only the two rows of the
command's faults. From its log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 132 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 278 s
    OPEN  placement    3 of 4 items passed, 349 s
    PASS  grid         7 of 7 items passed, 349 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    10 of 10 items passed, 517 s
    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  mutants      2 of 2 items passed, 1605 s
    PASS  macros       15 of 15 items passed, 1664 s
    PASS  rtl          7 of 7 items passed, 1682 s
    PASS  parasitics   3 of 3 items passed, 1696 s
    PASS  electrical   25 of 25 items passed, 1700 s
    PASS  slack        72 of 72 items passed, 1732 s
    PASS  corners      17 of 17 items passed, 1752 s
    PASS  power        4 of 4 items passed, 1808 s
    OPEN  lvs          6 of 7 items passed, 2654 s
    PASS  ir           2 of 2 items passed, 5112 s
    PASS  routing      6 of 6 items passed, 6157 s
    PASS  exceptions   3 of 3 items passed, 6171 s
    PASS  clocks       32 of 32 items passed, 6174 s
    PASS  constrained  33 of 33 items passed, 6174 s
    PASS  sdc          43 of 43 items passed, 6179 s
    PASS  drc          3 of 3 items passed, 7492 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN llc_slice (not signed off): 28 passed; open: placement, lvs; not applicable: frozen, antenna, rebuilt, faults

The run took about 2 h 5 min (``drc`` ended last, at 7,492 s) and ended
in SIGNOFF OPEN: every group passes except the two items of the command's
faults. ``electrical`` passes all 25 items, where ``top_route_8`` held 18
pins over the slew limit at SS, 3 at TT and 2 at FF. ``drc`` read the same
673 windows and found no marker in a judged rule (346,696 markers in the 16
stock rules). ``record`` passes 21 of 21: this layout's figures lie within
2% of those that ``top_route_8`` wrote (setup slack +32.7 ps, hold slack
+9.4 ps, 250.4 mW, 2,778,145 um of wire). ``placement`` (legal) and ``lvs``
(wells, 7,248 n-wells listed as on ``top_route_8``) fail as their pending
rows say.

Hand-off views
--------------

``make handoff`` ran once on this layout and the bank of ``bank_route_6``
(``HANDOFF_RUNS="bank_route_6 top_route_9"``) and ended with "hand-off
views: all written and checked" in 226 s (23 layout sessions, 189 s). A
first attempt stopped on the bank's views: the check took the extraction
message that every view session prints as a sign that the views were timed
without wires, although each session reads back the parasitics file that
it writes; the check now looks for that read after the message.

Trunk listing and derates
-------------------------

``make trunk-listing`` on this layout and ``bank_route_6``, totals of each
level (segments, trunk um, pin-access um, um and segments off the layers)::

    llc_bank   all        5786       3503.8        105.6          0.0         0
    clock_trunk llc_bank layers M5-M6 gates_reached 555 of 555 off_segments 0 unrouted_nets 0 PASS
    llc_slice  all        3148       4189.7         93.2          0.0         0
    clock_trunk llc_slice layers M6-M7 gates_reached 135 of 135 off_segments 0 unrouted_nets 0 PASS

``make derate-reports`` wrote 24 reports, every derate in force. From the
flat slice in ``func_aged`` at SS, as the timer holds them::

    set_timing_derate -early 0.9500
    set_timing_derate -cell_delay -late 1.1240
    set_timing_derate -net_delay -late 1.0500
    set_timing_derate -cell_delay -early 0.8550 on 3 library cells: fakeram7_256x32 fakeram7_64x256 fakeram_256x128
    set_timing_derate -cell_delay -late 1.2360 on 3 library cells: fakeram7_256x32 fakeram7_64x256 fakeram_256x128
    180 arcs checked, 0 differ from the derate files
