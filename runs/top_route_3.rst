Top route 3: registered gate forcing, port buffers and the trunk's leg buffers
==============================================================================

The top was taken from synthesis to GDS at commit ab9d1c1, on the views of
the routed bank of run ``bank_route_3``. It is the first routed top with the
RTL of commit d997f22, and the changes below answer the sign-off of run
``top_route_2`` (run ``top_signoff_2``). Two attempts before it stopped at
global route. Setup is timed in ``func`` at SS with the aging derate, hold
at FF. The timing figures here rest on the bank's views, and paths through
the SRAM macros on their typical-only timing views, so all are estimates.

Changes
-------

* RTL (commit d997f22). The clock gates that a reset forces open (the
  way-mask registers in both domains, the ingress's mask copy and the
  tracker's completed-interval registers) take the forcing from a register
  that copies the synchronized reset, so that no reset reaches a gate
  enable between clock edges. Synthesis gave 50,604 cells.
* Port buffers (commit 4ba7405). The global-route repair hook
  (``grt_repair.tcl``) ends with ``flow/common/port_buffers.tcl``, which
  gives each switching input a buffer unless its only load is already a
  buffer or an inverter. In this run it added none.
* Partition trunk (commits 4ba7405 and ab9d1c1). Each side leg of the trunk
  gets a buffer halfway along it (``clk_trunk_west_leg``,
  ``clk_trunk_east_leg``), because in run ``top_route_2`` the own timing
  check found 175.1 ps of slew at ``clk_trunk_west/A`` at SS. The trunk's
  nets in the band are routed at twice the width and spacing on M6 and M7.
  The two nets down the north channel keep the default rule.
* Pins (commit 29a1e6c). The channel's north and south pins keep 1 um from
  the channel's sides.
* Scan and slew (commit ab9d1c1). After the setup repairs of the global
  route stage, slew and load are repaired once more with ``scan_en`` free.
  The last hop of each scan input, from the south repeater stations to the
  chain's first flop, is no longer held and is left to the repairs.

Runs that stopped at global route
---------------------------------

Both attempts ended with ``Global routing finished with congestion``
(GRT-0116), with the tightest gcells at the north edge near the channel.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - gcell edges short of tracks
     - tightest area
     - cause and fix
   * - ``top_route_3a``
     - 4ba7405
     - 27
     - (262.2, 587.1) um, filled to 142%
     - a north pin 0.7 um from a bank's corner was routed over the bank on M6; the pins now keep 1 um from the channel's sides
   * - ``top_route_3b``
     - 29a1e6c
     - 29
     - (263.3, 587.1) um, filled to 145%
     - the wide rule on the two channel nets of the trunk took the tracks of the APB nets; the rule now covers the band's trunk nets only

Both ran placement (666 s and 416 s) and the tree (132 s and 101 s) before
the global route stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - die 569.916 x 589.680 um, band 139.860 um high, channel 11.556 um wide
   * - placement, after repair
     - setup +59.0 ps, hold +9.3 ps at FF in the placement's report
   * - tree and repair
     - 8 delay buffers, top registers at 573.6 ps and partition pins at 223.6 ps; in the stage's report setup +9.3 ps, hold -97.1 ps at SS and -38.3 ps at FF; 25,423 hold buffers
   * - global route and repair
     - overflow 0 at the first route; the repair added 22,625 hold buffers and ended at setup +32.4 ps and hold +8.8 ps; its last slew repair found 46 violations; no port buffer added
   * - detailed route
     - 0 violations, 697 s
   * - final report (extracted)
     - setup +48.4 ps, hold +3.5 ps at FF; 180 pins over the 100 ps slew limit, the worst 405.5 ps
   * - cells (no taps, fill or macros)
     - 166,111, of which 113,985 timing-repair buffers, 1,566 clock buffers and 151 clock gates; design area 279,458 um2, 83% utilization
   * - whole run
     - 32 minutes 8 seconds, with the bank's stages run again to the same database

The tree stage's report shows the hold misses that its repair left, the
worst of them on the ingress's ``beat_skid`` registers:

::

    == slack
    worst slack max 9.3
    tns max 0.0
    worst slack min -97.1

The tree stage's hold repair stopped at -93.0 ps on
``u_ingress.beat_skid[37]``, and the repair after global route closed hold
to +8.8 ps. The final report's worst setup path starts at a ``u_bank1``
output and ends at ``u_miss_merge_east.merge_data[440]``. Its worst hold
path runs from ``u_partition_ctrl.u_tracker.ring_cost[11]`` to
``u_miss_merge_east.merge_data[176]``.

.. list-table::
   :header-rows: 1

   * - figure, flow's reports
     - ``top_route_2``
     - ``top_route_3``
   * - top registers and partition pins at the tree stage
     - 573.0 ps and 232.5 ps
     - 573.6 ps and 223.6 ps
   * - final setup
     - +33.8 ps
     - +48.4 ps
   * - final hold, FF
     - +3.9 ps
     - +3.5 ps
   * - pins over the slew limit in the final report
     - 235
     - 180

Not checked
-----------

* The table of runs gives this run an overflow of 0. That is the figure of
  the first global route. After the repair, the incremental route started
  from an overflow of 2,846 and rerouted around it, and the log gives
  no figure after that. The detailed route then ended with no violations.
* The sign-off command did not run on this layout, so the fixes above for
  ``electrical`` and ``crossings`` in ``signoff/pending`` are not judged.
  The slew pins of the final report were not sorted by cause.
* The own checks (flat timing, insertion delay, skew and clock slew, and
  the layout checks) did not run on this layout.
