Top sign-off 2: the routed top of run top_route_2, whole
=========================================================

The sign-off command ran whole on the routed top of run ``top_route_2``
(commit 43f9fc9 for the layout, the configuration of commit 095d711) in all
four modes, with the bank's views and GDS from run ``bank_route_2``, in a
work tree of its own. It took 195 minutes with ``-j 8`` and
``patience = 3``; the timer's audit groups (``sdc``, ``exceptions``,
``clocks``, ``constrained``) reported after 9,390 s and ``drc`` after
11,677 s. Verdict: SIGNOFF FAIL, 21 groups passed.

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - report lines
   * - lock, size, bench, structure, design, coverage, grid, equiv, gatesim, macros, rtl, parasitics, corners, mutants, power, routing, exceptions, clocks, constrained, sdc, goals
     - PASS
     - setup +39.6 ps and hold +7.8 ps over every mode and corner (``setup_slack_ns 0.039637``, ``hold_slack_ns 0.007769``); 2,764,927 um of signal wire
   * - slack
     - FAIL, 84 of 85
     - ``nothing fails under the pending row llc_slice:slack: remove the row``; the row is gone
   * - ir
     - FAIL, 2 of 3
     - ``ir_drop_pct 1.451``, ``ir_drop_mv 10.157``, fed at the 1,056 VDD and 968 VSS bump points; only the stale pending row failed, and it is gone
   * - electrical
     - OPEN
     - ``slew/func/SS: 6921 pins over; worst u_miss_merge_east.g_skid[0].held[373]$_DFF_P_/SI 0.6982 ns``; ``port_buffers: mesh_rsp_ready``
   * - crossings
     - OPEN, 9 of 10
     - ``reset/rst_n: presetn reaches u_partition_ctrl.u_apb.g_waymask[0].u_gate.u_gate.ENA, which is no flip-flop``
   * - placement
     - OPEN, 3 of 4
     - ``legal: check_placement gave no verdict`` (the tool fault of run ``top_signoff_1``)
   * - lvs
     - OPEN, 6 of 7
     - ``wells: 7284 n-wells reach no tap``
   * - drc
     - OPEN, 3 of 5
     - ``rule/M7.W.2 fail 404``, ``rule/V6.S.1-2-3 fail 4784``, at (431.5, 233.2) and nearby; ``drc_stock_markers 280548``
   * - levels
     - FAIL
     - ``llc_bank: no run of its own has judged this GDS``
   * - record
     - OPEN
     - no ``--record`` row for ``llc_slice``

Follow-up
---------

* ``slack`` and ``ir`` pass; their pending rows were removed.
* ``electrical``: 5,729 of the pins are scan enables behind buffers that
  the setup repairs added after the slew repair; 12 are scan inputs, whose
  last hop from the south stations to the chain's first flop was held as
  placed. Run ``top_route_3`` adds a last slew repair with ``scan_en`` free,
  leaves that hop to the repairs and gives every switching input its own
  buffer. Not yet signed.
* ``crossings``: 34 clock gates are forced open by the synchronized resets.
  The RTL now forces them from a register that copies the reset (commit
  d997f22); runs ``top_route_3`` and ``top_route_4`` carry it, not yet
  signed.
* ``lvs``: each bank's layout holds 1,885 merged n-wells (counted on the
  bank's GDS), four banks 7,540; the 7,284 flagged are nearly all of them,
  which points at the item counting the banks' wells without their taps.
  It stands as a tool row; the bank's own run finds every n-well tapped.
* ``drc``: the markers sit in the M6 to M9 via stacks where the band meets
  the south-east bank. Not yet mended.
* The own drop check (``make signoff-drop``), with each bank's current
  spread over its straps, reads 2.05% on VDD and 4.19% on VSS on the same
  layout, against the command's 1.45%. The difference is not explained and
  stands in the pending list.
