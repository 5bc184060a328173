Bank route 4: stronger clock gates and a shorter bank tree
==========================================================

The bank's clock tree was built again at commit d0d2ace and the bank taken
to GDS, on the placed bank of run ``bank_route_3`` (the same placement
database, checksum ``422436deae09926e6b95``). The build ran inside the
top's run ``top_route_4``, whose final stage calls the bank's stages for the
merged GDS. Setup is timed in ``func`` at SS with the aging derate, hold at
FF.

Cause and fix
-------------

In run ``bank_route_3`` the registers saw the clock 321.5 to 378.4 ps after
the bank's clock pin at SS, against about 300 ps inside the partition in
the slice specification (section Clocks, resets and scan). The bank gate and
the 554 group gates were ICGx2 cells, which cannot drive a group of up to 15
registers at the leaf slew, so the tree builder put a buffer behind nearly
every gate. By the trial's measurement of that database, 7,890 of the
8,126 clock sinks sat ten cells below the clock pin.

The tree's preparation hook (``cts_prepare.tcl``) now makes the bank gate an
ICGx5 and every group gate an ICGx4. The tree builder takes BUFx6f to
BUFx16f, with BUFx16f at the root and buffers at most 100 um apart
(``CTS_BUF_DISTANCE``). Now 6,060 sinks sit nine cells down, and the tree
has 546 buffers instead of 989. The top's tree delay follows the new median
of 310 ps (``LLC_BANK_LATENCY`` in the top's configuration, run
``top_route_4``).

The change was tried first in a separate work tree, each trial routed and
measured at the clock pins with extracted parasitics. The stronger gates
alone gave 291.3 to 338.9 ps but left two clock pins over the 60 ps limit,
the worst at 61.8 ps. With buffers at most 60 um apart the arrival grew to
329.0 to 373.5 ps. The 100 um limit was kept, and that trial's routed
database has the same checksum as this run's (``4125251c09a667a3bc48``
after fill).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, after repair
     - as run ``bank_route_3``: setup +65.2 ps in the placement's report
   * - tree and repair
     - 546 clock buffers; setup +9.0 ps and hold +5.3 ps in the hook's report after the repairs; seven port buffers, on ``inject_bit_a[4]`` to ``[7]`` and ``inject_bit_b[4]``, ``[5]`` and ``[7]``
   * - global route and repair
     - overflow 0; setup +15.6 ps, hold +10.5 ps at FF
   * - detailed route
     - 0 violations, 50 s
   * - final report (extracted)
     - setup +16.9 ps (``req_wdata[231]`` to ``u_queue.wdata[743]``), hold +7.1 ps at FF (``u_queue.wdata[677]`` to ``u_fill.buffer_data[160]``); no pin over the slew limit
   * - cells (no taps, fill or macros)
     - 57,511; design area 36,743 um2, 60% utilization

The tree stage's hook prints its port buffers and the slack after the
repairs:

::

    port buffer on inject_bit_a[4] (1 loads): port_buf47065
    ...
    port buffers added: 7
    worst slack max 9.00
    worst slack min 5.33

The final report gives ``worst slack max 16.88`` and ``max slew violation
count 0``. Paths through the SRAM macros are estimates, since the macros'
timing views are typical only.

Own timing check
----------------

``make signoff-timing`` ran on this bank alone, with its extracted
parasitics, in the same run as the flat checks of ``top_route_4``. All
eight sessions passed:

::

    setup_wns_ps func_aged slow 20.5 limit 0 PASS
    hold_wns_ps func_aged fast 9.1 limit 0 PASS
    hold_wns_ps func fast 11.7 limit 0 PASS
    clock_slew_ps func slow 59.2 limit 60 PASS
    insertion_delay_ps func slow 343.2 no limit for a partition alone

.. list-table::
   :header-rows: 1

   * - mode
     - setup, SS
     - hold, FF
   * - ``func``
     - +20.5 ps
     - +11.7 ps
   * - ``func_aged``
     - +20.5 ps
     - +9.1 ps
   * - ``shift``
     - +3,520.5 ps
     - +11.7 ps
   * - ``shift_aged``
     - +3,520.5 ps
     - +9.1 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank_route_3``
     - ``bank_route_4``
   * - clock gates
     - 555 ICGx2
     - 1 ICGx5, 554 ICGx4
   * - clock buffers
     - 989
     - 546
   * - clock arrival, SS
     - 312.7 to 378.4 ps, median 339.3 ps
     - 290.9 to 343.2 ps, median 310.0 ps
   * - clock arrival, FF
     - 191.2 to 218.1 ps
     - 173.7 to 210.6 ps
   * - skew, SS and FF
     - 65.6 ps and 26.9 ps
     - 52.4 ps and 36.8 ps
   * - worst clock slew, SS
     - 55.9 ps
     - 59.2 ps (``clkbuf_2_3__f__11141_/A``)
   * - final setup and hold, flow's report
     - +24.0 ps and +11.4 ps, no report kept
     - +16.9 ps and +7.1 ps
   * - cells (no taps, fill or macros)
     - 58,061
     - 57,511

The latest register moved 35 ps earlier and the median clock pin 29 ps.
The worst clock slew at SS is 0.8 ps under its limit. The clock figures of
``bank_route_3`` are those of the trial's measurement of the same database,
and its cell counts those of its log.

Bank views
----------

The bank's views were not written again from this database. The views
stage runs before the top's placement, on the bank database that exists at
that time, and in run ``top_route_4`` the bank's tree, route and final
stages ran only for the merged GDS, after the top's detailed route. The
views that the top read in that run are those of ``bank_route_3``. The top
must be placed and routed again on views of this bank before its flow
figures describe it.

Not checked
-----------

* The sign-off command did not run on this bank, so the port-buffer item
  and the clock-slew figure in ``signoff/pending`` still rest on run
  ``bank_route_2``.
* The own layout checks (SLVT share, hold-buffer area, floorplan figures,
  clock trunk) did not run on this bank.
