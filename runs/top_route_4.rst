Top route 4: the top's tree delay for the stronger bank gates
=============================================================

The top was taken from synthesis to GDS at commit d0d2ace. At the top the
commit changes only the delay that the top's tree waits after the partition
clock pins, from 347 ps to 310 ps (``LLC_BANK_LATENCY``), the median of the
bank with the stronger clock gates (run ``bank_route_4``). Synthesis,
floorplan and placement gave the same databases as run ``top_route_3``
(placement checksum ``c8eebb5850d78de11d01``). Setup is timed in ``func`` at
SS with the aging derate, hold at FF.

Which bank
----------

The top's stages read the bank's views (LEF and Liberty), which are written
before the top's placement from the bank database that exists at that time.
In this run that was the bank of run ``bank_route_3``. The bank was rebuilt
with the stronger gates (run ``bank_route_4``) by the top's final stage,
for the merged GDS, after the top's detailed route, and its views were not
written again. Placement, tree, repairs, route and the flow's final report
of this run therefore time the top against ``bank_route_3``, while the
merged GDS and the own timing checks below use ``bank_route_4``. In
``bank_route_4`` the latest register sees the clock 35 ps earlier and the
median clock pin 29 ps earlier than in ``bank_route_3``.

Results of the flow
-------------------

The timing figures in this table rest on the views of ``bank_route_3``, and
paths through the SRAM macros on their typical-only timing views, so all
are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, after repair
     - as run ``top_route_3``: setup +59.0 ps, hold +9.3 ps at FF
   * - tree and repair
     - 6 delay buffers, top registers at 538.1 ps and partition pins at 223.6 ps (target 533.6 ps); in the stage's report setup +33.6 ps, hold +21.8 ps at SS and +8.7 ps at FF; 23,261 hold buffers
   * - global route and repair
     - overflow 0 at the first route; the repair added 16,149 hold buffers and ended at setup +23.2 ps and hold +10.5 ps; its last slew repair found 37 violations; no port buffer added
   * - detailed route
     - 0 violations, 898 s
   * - final report (extracted)
     - setup +37.9 ps, hold +0.6 ps at FF; 138 pins over the 100 ps slew limit, the worst 390.8 ps
   * - cells (no taps, fill or macros)
     - 157,929, of which 105,750 timing-repair buffers, 1,566 clock buffers and 151 clock gates; design area 278,755 um2, 83% utilization
   * - whole run
     - 27 minutes 1 second, with the tree, route and final stages of ``bank_route_4``

The tree stage's hook reports the top's tree delay, and its report the
slack:

::

    top tree: 6 delay buffers, registers at 538.1 ps, partition pins at 223.6 ps, target 533.6 ps

    == slack
    worst slack max 33.6
    tns max 0.0
    worst slack min 21.8

The tree stage met hold this time. Run ``top_route_3`` had left -97.1 ps
at SS there. The final report's worst setup path runs from the shadow-tag
macro ``u_partition_ctrl.u_shadow.g_tag[1]`` to the counter macro, and its
worst hold path from ``scan_in[67]`` to
``u_partition_ctrl.u_log.tag_err_way_r[15]``.

Of the 138 pins over the slew limit, 86 lie on the nets of ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` (26 of them the ``apb_prdata`` ports
themselves), whose edge buffers also drive logic inside the top. The worst,
390.8 ps, is ``_068662_/B1`` on ``apb_prdata[29]``. The last slew repair
named an APB read-data edge buffer (``edge_buffer_apb_prdata_3130``) first
among the drivers that it left over the limit. The count was made from the
final report's list of pins and the final netlist.

.. list-table::
   :header-rows: 1

   * - figure, flow's reports
     - ``top_route_3``
     - ``top_route_4``
   * - delay buffers, top registers at the tree stage
     - 8, 573.6 ps
     - 6, 538.1 ps
   * - tree stage slack, SS setup, SS hold, FF hold
     - +9.3, -97.1, -38.3 ps
     - +33.6, +21.8, +8.7 ps
   * - hold buffers added, tree and global route
     - 25,423 and 22,625
     - 23,261 and 16,149
   * - final setup, final hold at FF
     - +48.4 ps, +3.5 ps
     - +37.9 ps, +0.6 ps
   * - pins over the slew limit in the final report
     - 180
     - 138
   * - cells (no taps, fill or macros)
     - 166,111
     - 157,929

Own timing checks
-----------------

``make signoff-timing`` ran on the final databases of this run and of run
``bank_route_4``, with parasitics extracted from each, in all four modes at
SS and FF: 16 sessions, flat across the four banks and on the bank alone.
The sessions of the bank alone all passed (run ``bank_route_4``). Six of the
flat sessions failed, on flat setup in ``func`` and ``func_aged`` at SS and
on flat hold in all four modes at FF. Derates were in force in all 16.

::

    insertion_delay_ps func slow 562.3 limit 595 PASS
    clock_skew_ps func slow 68.1 limit 100 PASS
    clock_skew_ps func fast 62.5 limit 100 PASS
    clock_slew_ps func slow 59.2 limit 60 PASS
    setup_wns_ps func slow -115.5 limit 0 FAIL
    hold_wns_ps func_aged fast -14.0 limit 0 FAIL
    hold_wns_ps func fast -4.2 limit 0 FAIL

.. list-table::
   :header-rows: 1

   * - mode
     - flat setup, SS
     - flat hold, FF
   * - ``func``
     - -115.5 ps
     - -4.2 ps
   * - ``func_aged``
     - -115.5 ps
     - -14.0 ps
   * - ``shift``
     - +4,036.0 ps
     - -4.2 ps
   * - ``shift_aged``
     - +4,036.0 ps
     - -14.0 ps

.. list-table::
   :header-rows: 1

   * - check
     - ``top_route_2`` on ``bank_route_2``
     - ``top_route_4`` on ``bank_route_4``
     - limit
   * - insertion delay, SS, no derates
     - 625.6 ps
     - 562.3 ps
     - 595 ps
   * - skew, SS and FF
     - 111.3 ps and 80.4 ps
     - 68.1 ps and 62.5 ps
     - 100 ps
   * - clock slew, every pin of the tree, SS and FF
     - 175.1 ps and 169.6 ps at ``clk_trunk_west/A``
     - 59.2 ps and 51.7 ps at ``clkbuf_2_3__f__11141_/A`` in each bank
     - 60 ps
   * - flat setup, SS, ``func`` and ``func_aged``
     - -79.0 ps
     - -115.5 ps, 291 endpoints, total -11,070 ps
     - 0
   * - flat hold, FF, ``func_aged`` and ``func``
     - -18.8 ps and -8.5 ps
     - -14.0 ps (176 endpoints) and -4.2 ps (55 endpoints)
     - 0

At SS the clock pins see the clock 494.2 to 562.3 ps after the ``clk`` pin
(median 523.2 ps). The latest are the ``u_data.write_line`` registers of
``u_bank2`` and ``u_bank0``, the earliest the data macros of ``u_bank1``
and ``u_bank3``. The worst clock pin of the tree is inside the banks, 0.8 ps
under the limit.

The worst flat setup path runs from ``u_bank2/u_response.rsp_valid`` to
``u_rsp_merge_west.merge_data[82]``. The bank's register sees the clock at
579.2 ps and the top's register at 473.5 ps, derates included, and the data
passes ten hold buffers that the top's repairs added (``hold222957`` to
``hold254775``, 308.6 ps at SS). The eight worst endpoints are all
``merge_data`` registers of the response and miss merges. The hold buffers
were added against the views of ``bank_route_3``.

The worst flat hold endpoints are the ``mem_miss_data`` outputs. For
``mem_miss_data[489]`` the port's hold check takes the clock at a bank
register (``u_bank1/u_fill.entry_line[6]``, 353.8 ps at FF), while the data
leaves ``u_miss_arbiter.mem_miss_data[489]``, clocked at 285.6 ps, through
two cells.

Not checked
-----------

* The top was not placed and routed on views of ``bank_route_4``, so the
  flow's figures and the flat ones describe different banks.
* The table of runs gives this run an overflow of 0. That is the figure of
  the first global route. After the repair, the incremental route started
  from an overflow of 1,045 and rerouted around it, and the log gives
  no figure after that. The detailed route then ended with no violations.
* The sign-off command did not run on this layout, so the fixes for
  ``electrical`` and ``crossings`` in ``signoff/pending`` are not judged.
* The own layout checks (SLVT share, hold-buffer area, floorplan figures,
  clock trunk), the scan and four-state simulations, the idle-power check
  and the own drop check did not run on this layout.
