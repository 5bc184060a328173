Run top_route_7
===============

The top of commit 91dfa98, the flow as committed at the end of this
closure step, on the bank of run ``bank_route_6``. It was built in a build
folder of its own beside ``top_route_6`` and differs from it in the clock
trunk only: the north channel's far station takes a trunk buffer, so the
entry drives about 74 um instead of 149, and each half root of the top's
tree stands a quarter of the way from its trunk buffer instead of halfway.

Results
-------

Routing ended with no violation and no overflow; the flow's final report
reads setup +60.3 ps and hold +4.9 ps on the bank's views. The own checks
(``make signoff-timing``, ``make signoff-layout``, ``make trunk-listing``)
pass in full::

    setup_wns_ps func slow 39.7 limit 0 PASS
    hold_wns_ps func_aged fast 4.9 limit 0 PASS
    hold_wns_ps func slow 13.9 limit 0 PASS
    insertion_delay_ps func slow 555.9 limit 595 PASS
    clock_skew_ps func slow 57.2 limit 100 PASS
    clock_slew_ps func slow 56.0 limit 60 PASS
    hold_buffer_area_pct llc_slice 8.08 limit 10 PASS
    clock_trunk llc_slice layers M6-M7 gates_reached 135 of 135 off_segments 0 unrouted_nets 0 PASS

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_6
     - top_route_7
   * - flat setup at SS
     - +39.7 ps
     - +39.7 ps
   * - flat hold at the aged fast corner
     - +8.7 ps
     - +4.9 ps
   * - insertion delay at SS
     - 534.9 ps
     - 555.9 ps
   * - skew at SS and FF
     - 49.5 and 37.3 ps
     - 57.2 and 36.5 ps
   * - clock slew
     - 58.2 ps
     - 56.0 ps
   * - top minus bank register arrival, without derates, SS and FF
     - +8.7 and -0.3 ps
     - +15.8 and +3.6 ps
   * - hold cells of the top, SLVT share of the top
     - 7.35%, 19.3%
     - 8.08%, 16.7%

The extra trunk buffer adds about 21 ps to every register and moves the
top's halves later against the banks, since the half roots closer to the
trunk buffers shorten the banks' side of the balance less than the top's.
The worst clock slew is now inside the banks (56.0 ps), not on the trunk.

What went unchecked
-------------------

No sign-off group ran on this layout; the groups of ``top_route_6``
(slack, crossings, electrical) stand for the same netlist and grid. Its
flat setup path is the same as in ``top_route_6``.
