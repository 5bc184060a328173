Run bank_route_6
================

The bank of commit 92a6198, on which every top from run ``top_route_6`` on
is built. It differs from run ``bank_route_5`` (multiplied macro derates,
hold margin 6 ps) only in routing: every net of the clock trunk gets M5-M6
net by net, since the router counts a clock gate's clock pin as a
register's and had routed every net that drives a gate on M2 to M4, and
trunk wire left below the layers away from pins is routed again after
detailed routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_4
     - bank_route_6
   * - flow setup and hold, final report
     - +16.9 ps, no hold figure kept
     - +23.9 ps and +6.8 ps
   * - own check, setup at SS and hold at the aged fast corner
     - +20.5 and +9.1 ps
     - +23.6 and +8.8 ps
   * - clock slew, worst pin
     - 59.2 ps
     - 56.0 ps
   * - trunk segments off M5-M6
     - 340
     - 0
   * - cells without fill and macros
     - not kept
     - 65,276 (9,055 taps, 17,433 repair buffers, 10,267 repair inverters)

From the route log and the trunk listing::

    trunk layers: 0 pieces below M5 away from pins
    clock_trunk llc_bank layers M5-M6 gates_reached 555 of 555 off_segments 0 unrouted_nets 0 PASS

Cells by stage, counted in the databases of run ``bank_route_5`` (the same
flow up to routing): 29,317 at the floorplan, 38,372 with the 9,055 taps,
58,246 after timing-driven global placement, which kept 19,265 rebuffer
cells of its own repairs made at an overflow of 0.43, and 65,423 at the
end. A trial that kept the placer's repairs virtual
(``GPL_KEEP_OVERFLOW = 0``) ended the tree stage with 50,204 cells against
59,757, but at -33.7 ps of setup against +37.1 ps, so it did not land.
Timing scan_en at 0 in the setup repairs (a second trial) changed the
count by under 1%.

Sign-off
--------

The whole run with ``patience = 3`` and ``--record`` started at
commit b8d992d. At the end of the session these groups had passed: lock,
placement, size, structure, design, grid, lvs, equiv, coverage, rtl,
crossings, macros, parasitics, routing, slack (72 of 72), corners, bench,
power, ir, gatesim, drc and mutants. Electrical passed 25 of 26 items; the
one left fails because the pending row for the seven port buffers no
longer has a failure under it, and the row is now removed. The timer's
audit (sdc, exceptions, clocks, constrained) and the record had not ended,
so the run has no verdict and runs/signoff.csv holds no row from it.
