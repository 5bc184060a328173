Top route 1: registered crossing, wider shadow-tag columns, first routed top
============================================================================

The top was taken from synthesis to GDS for the first time, on the bank's
views written from the routed bank of run ``bank_route_2`` (one corner a
session). Setup is timed in ``func`` at SS with the aging derate, hold at FF
in ``func_aged``. The runs before it, on the netlist whose responses and
misses were merged by pair but crossed the band combinationally, decided
the RTL and floorplan changes below.

What the runs before showed
---------------------------

* Placement repair. The top's placement stage had no timing repair, which
  left -1,566 ps at placement in ``top_place_1d``. With the flow's repair
  step after detailed placement, the old netlist placed at +4.3 ps.
* Combinational crossing. With the merges in, the tree step ended at
  -708 ps on ``mem_miss_data`` and -586 ps on ``mesh_rsp_data``: each beat
  ran from a bank's register through its merge's choice, across the band,
  through the far end's choice into the output register, with about 40
  buffers on the worst path. These two groups and the merges' own controls
  were 1,090 of 1,303 failing endpoints. Review item R20 records the fix:
  every signal that crosses the band now leaves a register, and the hit
  latency is 10 cycles.
* Shadow-tag columns. With the registered crossing, global route after the
  tree still overflowed by about a million tracks. Cell density in the band
  was 20 to 50% everywhere, and the congested gcells held the nets of the
  shadow-tag macros' pins: each 30 um column took the pins of two macros,
  about 1,040, and the counter macro stood inside one of them. The columns
  are now 44 um, as in the bank, the counters stand beyond the row facing
  the open band, and the band is 140 um high. Placement's global route then
  overflowed by 6,400 tracks, and after the tree by 929 with the stock
  reserve of capacity and by none without it.
* Clock. The tree step used to put the partition clock pins with the top's
  registers (416 to 429 ps), so the banks' registers came 330 ps later.
  The partition pins now hang on a trunk of five LVT buffers built after the
  tree, and the top's tree is delayed by buffers in front of its root until
  its registers meet the banks' (``clock_balance.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 49,393 cells, 21,656 registers (41,381 before the registered crossing)
   * - placement, after repair
     - setup -152.5 ps (placement's report, scan controls at 0)
   * - tree and repair
     - setup -131.4 ps, hold +12.1 ps; 8 delay buffers, top registers at 573.0 ps, partition pins at 232.5 ps (slow corner, no derates)
   * - global route and repair
     - overflow 0; setup -12.5 ps, worst ``mem_fill_data[518]`` to the fill-steering transfer gate
   * - detailed route
     - 0 violations after 83 s on 8 threads
   * - final report (extracted, the top alone on the bank's views)
     - setup +19.2 ps

The final report's drop analysis stopped on M8 and M9 without resistance
(PSM-0021) until the top's final-report hook gave them the extraction rules'
values; the final views were then written by the flow's finish and GDS
targets from the routed database.

Own checks on the routed levels
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat setup, ``func`` at SS
     - -172.3 ps, 762 endpoints
     - 0
   * - flat hold, ``func_aged`` at FF
     - -10.7 ps, 57 endpoints
     - 0
   * - insertion delay, SS, no derates
     - 623.7 ps
     - 595 ps
   * - skew, SS and FF
     - 110.4 ps and 79.4 ps
     - 100 ps
   * - clock slew, every pin of the tree
     - 177.6 ps at ``clk_trunk_west/A``
     - 60 ps
   * - hold-buffer area, top
     - 19.50% (51,627 cells)
     - under 10%
   * - SLVT share, bank, top, whole
     - 8.3%, 10.9%, 9.4%
     - 25%
   * - channels, aspect
     - 11.61 um, 0.9665
     - 12 um, 0.9 to 1.1
   * - clock trunk off its layers, bank and top
     - 337 and 301 segments
     - none
   * - scan shift, four-state reset
     - all 16 bank chains and 76 top chains pass; no control output unknown
     -

The worst flat path runs from a bank's ``miss_valid`` register to the west
miss merge and ends in six hold buffers. Hold repair pads bank-to-top paths
because the two levels' trees scale differently between corners: at FF the
top's registers see the clock about 80 ps after the banks', while at SS
they stand level. The 8 delay buffers and the long trunk wires are the
non-common part of the clock paths. Hold repair after the tree found 10,059
failing endpoints with ``scan_en`` free and stopped at its buffer limit
(24,452), and the repair after global route added 26,369 more; most end on
scan inputs (8,293) and data inputs (6,839) of the top's own registers.

The trunk's side buffers stand about 150 um from the root buffers, and the
routed wire gives ``clk_trunk_west/A`` 177.6 ps of slew. Insertion delay is
232 ps to the partition pins and up to 377 ps inside a bank, against the
plan's 290 and 300.

Not run, and further figures
----------------------------

* The sign-off command's ``drc`` and ``mutants`` on the top; its other
  groups ran, with the record in ``top_signoff_1.rst``.
* The idle-power check (``make signoff-power``) on the routed levels gives
  10.54%: 5.436 mW of standard-cell power in the idle window against
  51.572 mW under load, every pin annotated, the macros' own power left out.
