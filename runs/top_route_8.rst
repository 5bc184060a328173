Run top_route_8
===============

The top of commit 3459562 on the bank of run ``bank_route_6``, with the
bank's views written from its routed database. It differs from run
``top_route_7`` in the supply grid (review item R27) and in the post-route
ECO stage, which is new. The stages up to routing ran before the ECO stage
was added to the make include, which changes no command of those stages.

Supply grid
-----------

A scratch analysis of ``top_route_7`` in the way that the sign-off loads a
hardened bank (its whole current at one node joined to every M6 supply pin
at the bank's centre line) read 9.54% on ``VDD`` and 8.33% on ``VSS``, and
the own check, which spreads the bank's current over its pins, 21.5% and
20.6%. Every pin's current ran up to 7 um along its 0.288 um M6 strap and
then up to 25 um along a 0.288 um M7 strap before it reached an M8 strap.
The new grid centres the M9 pairs on the channel and on both bank columns,
adds M7 straps halfway between the pairs and at each bank's centre line,
and puts an M8 strap of each rail beside every pin row. The bump rows now
alternate between the rails, so both rails have pads near the ends of the
straps.

ECO stage
---------

The routed layout held 7,490 pins over the 100 ps slew limit at SS, 6,345 of
them scan enables, worst 297.7 ps, on the extracted wires with ``scan_en``
free. The ECO added 1,137 buffers and resized 843 cells. The incremental
route kept 32 markers in the band's congested middle after about 19
minutes; with the wires of their 52 nets taken off, the next route ended
clean. From the stage log::

    eco summary slew slow: 7490 6345 297.74 -> 25 0 141.41
    eco summary slew fast: 1032 853 152.92 -> 3 0 108.13
    eco summary setup_func_slow: 30.3 -> 30.1 ps
    eco summary hold_func_aged_fast: 10.1 -> 10.1 ps
    eco summary router violations: 0

The 25 pins left are the inputs of repair buffers on nets that cross the
banks, where the repair can place no buffer.

Results
-------

Global route ended with no overflow and detailed routing with no violation
(31 minutes). The stages took 253 s (placement), 92 s (tree), 118 s
(global route), 1,866 s (detailed route), 1,290 s (ECO) and 114 s (final
views). The own checks pass in full::

    setup_wns_ps func slow 8.1 limit 0 PASS
    hold_wns_ps func_aged fast 6.7 limit 0 PASS
    insertion_delay_ps func slow 569.9 limit 595 PASS
    clock_skew_ps func slow 68.0 limit 100 PASS
    clock_slew_ps func slow 60.0 limit 60 PASS
    hold_buffer_area_pct llc_slice 7.36 limit 10 PASS
    slvt_share_pct whole 12.8 limit 25 PASS
    clock_trunk llc_slice layers M6-M7 gates_reached 135 of 135 off_segments 0 unrouted_nets 0 PASS
    idle_power_pct 11.19 limit 15 PASS
    top_drop_pct VDD 1.221 limit 2 PASS
    top_drop_pct VSS 1.547 limit 2 PASS

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_7
     - top_route_8
   * - flat setup at SS
     - +39.7 ps
     - +8.1 ps
   * - flat hold at the aged fast corner, FF, SS
     - +4.9, +11.2, +13.9 ps
     - +6.7, +10.9, +18.6 ps
   * - insertion delay at SS
     - 555.9 ps
     - 569.9 ps
   * - skew at SS and FF
     - 57.2 and 36.5 ps
     - 68.0 and 42.8 ps
   * - clock slew, worst pin
     - 56.0 ps
     - 60.0 ps (limit 60)
   * - top minus bank register arrival, without derates, SS and FF
     - +15.8 and +3.6 ps
     - +14.5 and +4.6 ps
   * - hold cells of the top, SLVT share of the top
     - 8.08%, 16.7%
     - 7.36%, 15.9%
   * - own static drop, VDD and VSS
     - 21.5% and 20.6% (scratch analysis)
     - 1.22% and 1.55%
   * - cells without fill and macros
     - 148,622
     - 149,353

Flat setup fell by 31.6 ps and the worst clock slew now sits at the limit.
The worst setup path is of the same kind as in ``top_route_7``: a fill
register of the band's east side (``u_fill_steer.bank_fill_data[440]``)
to bank 2's fill buffer, through 18 repair buffers across the band and
four of the bank's own hold buffers at its input (about 165 ps). The share
of the new M7 straps in the loss, which take tracks that the band's buses
and the clock used, has not been measured. The margin left is small, and
the next layout change must read it again.

Sign-off
--------

The sign-off command ran on this layout in two parts, beside the bank's
second whole run in the same build folder: ``--only electrical,slack,ir,
power,routing,grid,lvs,placement,parasitics,corners`` and ``--only drc``,
both at ``-j 4``.

.. list-table::
   :header-rows: 1

   * - group
     - verdict
   * - slack
     - PASS, 72 of 72 items
   * - electrical
     - OPEN, 13 of 25: 18 pins over 100 ps at SS (worst 133.6 ps at ``load_slew239970/A``), 3 at TT, 2 at FF, in every mode; none is a scan enable (8,811 on ``top_route_6``)
   * - ir
     - PASS, 0.92% on VDD and 1.24% on VSS, worst at the band's counter SRAM
   * - grid, power, parasitics, corners
     - PASS
   * - lvs
     - OPEN, 6 of 7: the wells item, a fault of the command (``signoff/pending``)
   * - placement
     - OPEN, 3 of 4: the legal item stops in the command (``signoff/pending``)
   * - drc
     - not ended: 53 of 673 window reports after 40 minutes

The bank's run had not written its report when the ``ir`` item first ran,
so the banks drew no power in it (35.9 mW in all). Run again alone after
the bank's whole run had passed, with 250 mW in all, it read the same
0.92% and 1.24%, worst at the band's counter SRAM, with the banks' own
nodes at 0.695 V (0.74%). The remaining slew pins are inputs of repair buffers on
nets that cross a bank, where the repair can place no buffer.

Whole sign-off run
------------------

A whole run of the command with ``--record`` ran on this layout alone in its
build folder (beside the next run's ECO stage), at ``-j 10``, in 9,042 s,
with the command at version 1.6d. It ended in SIGNOFF FAIL with 25 groups
passed; the two failures were the pending rows ``drc`` and ``record``, under
which nothing failed any more::

    PASS  mutants      2 of 2 items passed, 1845 s
    OPEN  electrical   13 of 25 items passed, 1954 s
    PASS  slack        72 of 72 items passed, 1989 s
    OPEN  lvs          6 of 7 items passed, 3001 s
    PASS  sdc          43 of 43 items passed, 6225 s
    FAIL  drc          3 of 4 items passed, 9042 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL llc_slice (not signed off): 25 passed; failed: drc, record;
      open: placement, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults

- ``drc`` read 673 of the die's 3,363 windows of 10 um and found no marker
  in a rule that it judges; its 346,653 markers lie in 16 rules that stock
  blocks break too (the largest: V5.M6.AUX.2 98,445, V4.M5.AUX.2 81,675,
  V7.M8.AUX.2 69,904, V2.M3.AUX.2 36,885). No V6.S or M7.W marker is left.
- The timer's audit (``sdc``, ``exceptions``, ``clocks``, ``constrained``)
  passed in every mode, and ``bench``, ``mutants`` (90% of mutants caught,
  85% of control mutants), ``gatesim``, ``equiv``, ``crossings``,
  ``levels`` and ``goals`` passed on this netlist.
- ``electrical``, ``lvs`` (wells) and ``placement`` (legal) failed as
  their pending rows say.
- The run wrote the top's 19 main figures to ``runs/signoff.csv``: setup
  slack +32.7 ps, hold slack +9.4 ps, 250.4 mW, 2,778,782 um of wire and
  20,016.5 um2 of cell area.

The remaining slew pins are not on nets that cross a bank, as this record
first said: 15 of the 18 are short nets (15 to 22 um between their pins)
in the band's crowded north middle, whose routes detour (net ``net248553``:
89.5 um of wire, 2.9 kOhm and 19 fF for 18.4 um between its pins), and the
other three are nets of about 80 um over the shadow-tag macros, driven by
BUFx12f to BUFx24, with about 150 um of wire each. Run ``top_route_9``
takes them on.
