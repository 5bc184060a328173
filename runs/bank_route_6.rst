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

A first whole run with ``patience = 3`` and ``--record`` started at commit
b8d992d in one session and had not ended when the session did. A second
one, at commit e03a457 in the next session, ran with ``-j 10`` and the
timer's audit of all four modes side by side (about 1 h 45 min each); an
attempt before it had stopped when the disk filled. Every
check passed; the run failed only on the pending rows of the audit groups
and the record, under which nothing failed any more, and those rows left
the list. Its figures went into ``runs/signoff.csv``::

    PASS  slack        72 of 72 items passed, 1267 s
    PASS  electrical   25 of 25 items passed, 1256 s
    FAIL  sdc          42 of 43 items passed, 7433 s
            fail pending/*: nothing fails under the pending row llc_bank:sdc: remove the row
    SIGNOFF FAIL llc_bank (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record

A third whole run, started at commit 7b5b5e0 (the checkout moved to 3459562 while it ran, which changed no file that the bank's run reads), with those rows gone and the figures
recorded, compared the figures with the record and passed::

    PASS  sdc          42 of 42 items passed, 7336 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran in the build folder that the top's runs of ``top_route_8`` used, and
the top's ``levels`` item, run alone after it, found it and passed.
