Run top_route_6
===============

The top of the reset change (RTL freeze at commit 39a4a49) with the flow
of commit 201e48c, on the bank of run ``bank_route_6``. Two earlier
attempts at the same RTL were stopped.

``top_route_6a`` placed one gate of the miss arbiter's header code in the
west unit between two east gates: the unit vote for unnamed cells counted
all neighbours, and this gate's second input came from the west merge. Its
path crossed the band three times and the first placement read -3,442 ps.
An unnamed cell now joins the unit of the cells it drives first, since
every signal that crosses the band leaves a register; the same placement
then read -1,374 ps, as in earlier runs.

``top_route_6b`` routed with one short between ``apb_pwrite`` and VDD at
the north edge: the pins' exclusion around the channel's M7 straps was
centred 0.8 um off the straps. Its flat timing over that fault read setup
+39.7 ps and hold +7.0 ps, and clock slew 74.9 ps at the near station's
input, which commit 91dfa98 mends for ``top_route_7``.

Results
-------

The routed top has no router violation and no global-route overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_4
     - top_route_6
   * - flat setup at SS
     - -115.5 ps
     - +39.7 ps
   * - flat hold at the aged fast corner, fast corner, SS
     - -14.0 ps, -4.2 ps, not measured
     - +8.7, +10.8, +6.2 ps
   * - insertion delay at SS
     - 562.3 ps
     - 534.9 ps
   * - skew at SS and FF
     - 68.1 and 62.5 ps
     - 49.5 and 37.3 ps
   * - clock slew
     - 59.2 ps
     - 58.2 ps
   * - top minus bank register arrival, without derates, SS and FF
     - not measured
     - +8.7 and -0.3 ps
   * - hold cells of the top
     - 17.47% (top_route_2)
     - 7.35%
   * - clock trunk off M6-M7
     - 201 segments
     - 0

Sign-off groups
---------------

``signoff run signoff/llc_slice.toml -j 6 --only drc,crossings,electrical,slack``
on this layout::

    PASS  slack        72 of 72 items passed, 1928 s
    FAIL  crossings    10 of 11 items passed, 288 s
            fail pending/reset/rst_n: nothing fails under the pending row llc_slice:crossings:reset/rst_n: remove the row
    OPEN  electrical   13 of 25 items passed, 1920 s
            fail slew/func/SS: 8811 pins over; worst u_ingress.bank_req_wdata[265]$_DFF_P_/SE 0.2948 ns (at most 0.1)

The reset crossing is mended, so its pending row is removed. Electrical
still fails on scan-enable slew: the extra slew repair on routed global
estimates did not reach the routed layout, where most scan-enable nets are
over 100 ps. The drc group had not ended at the end of the session.
