Run top_route_5
===============

The top of commit 44d6ad8 with the pins and grid of commit 6c90ada's first
half (M7 straps of 0.288 um, no pin exclusion yet), on the bank of run
``bank_route_5`` and its views written with the extracted wires. It was
stopped after detailed routing with one router violation, so it has no GDS
and no sign-off run. The own timing checks ran on its routed database with
the extraction over that fault (``TIMING_TOP_WIRES=extract_over_faults``).

Cause and fix
-------------

The flat slice missed setup by 115.5 ps in run ``top_route_4``. The worst
path ran from a bank's response register into the west response merge and
crossed ten hold buffers of the top (309 ps at SS). Those had been padded
against the bank's timing views, whose arcs carried no wire delay inside the
bank because the view sessions never handed the extraction to the timer,
and against a top tree that hung from the clock pin behind its own chain of
repeaters and six BUFx2, so that only the clock pin was common to a bank's
registers and the top's.

In this run each half of the top's tree hangs from its side's last trunk
buffer, the views read the extraction back, and the bank's latency for the
balance comes from the slow view session (281.8 ps mean, 171.6 ps at FF).
At the tree stage the top's hold repair inserted 14,279 buffers, where run
``top_route_4`` inserted 22,490, and the halves needed no delay buffer::

    top tree west half: 0 delay buffers, registers at 529.0 ps, partition pins at 221.7 ps, target 503.7 ps
    top tree east half: 0 delay buffers, registers at 516.9 ps, partition pins at 225.9 ps, target 507.9 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_4
     - top_route_5
   * - flat setup at SS, func and func_aged
     - -115.5 ps
     - +14.1 ps
   * - flat hold at FF, func_aged and func
     - -14.0 and -4.2 ps
     - +7.4 and +7.9 ps
   * - flat hold at SS
     - not measured
     - +27.5 ps
   * - insertion delay at SS
     - 562.3 ps
     - 545.5 ps
   * - skew at SS and FF
     - 68.1 and 62.5 ps
     - 62.8 and 45.6 ps
   * - clock slew
     - 59.2 ps
     - 81.9 ps (fail)
   * - hold cells
     - 17.47% of the cell area (top_route_2)
     - 7.77% (18,432 cells, 1,530.2 of 19,694.8 um2)

From the own timing checks (``verdicts`` of the flat sessions)::

    setup_wns_ps func slow 14.1 limit 0 PASS
    hold_wns_ps func_aged fast 7.4 limit 0 PASS
    insertion_delay_ps func slow 545.5 limit 595 PASS
    clock_slew_ps func slow 81.9 limit 60 FAIL
    top_minus_bank_arrival_ps func slow late_nominal mean -19.2 range -35.2 to -5.8, a figure with no limit
    top_minus_bank_arrival_ps func fast late_nominal mean -12.1 range -23.2 to -1.6, a figure with no limit

The clock slew misses at the inputs of the two half roots (81.9 and
71.0 ps), which the trunk buffers drove over about 90 um, and at the banks'
clock pins (67.5 ps), which share those nets. Commit b8d992d puts a BUFx16f
root halfway along each half.

What failed or went unchecked
-----------------------------

The first attempt, ``top_route_5a``, had M7 straps of 0.544 um and overflowed
9 gcell edges by one track each at the north channel's west side, where the
APB read data crossed over the bank's edge. In this run the router left one
short on M6 between ``apb_pwdata[8]``, placed on M5 0.03 um from an M7
strap, and VDD at the die's edge; commit 6c90ada keeps the channel's pins
0.25 um clear of the straps. No DRC, sign-off group or drop analysis ran on
this layout.
