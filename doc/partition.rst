Bank partition ports
====================

``llc_bank`` is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. Its ports face the top's band. Every input is captured by a
register inside the partition and every output comes from a register, so
that the top owns 60% of the period on each side of the boundary.

Each channel between the top and a bank is a valid/ready channel in which
both ``valid`` and ``ready`` are register outputs. A beat transfers in a
cycle in which both are high. The receiver computes ``ready`` from its own
next state, so a high ``ready`` always means that a beat can be taken in
that cycle. The top's response and miss receivers are the pair merges.
Their skid buffers pass a beat straight through when empty into the merge's
output register, where a hit beat spends one cycle, so the hit latency is ten
cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, ungated
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, registered once more in the bank
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains of the bank
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``req_line``
     - in
     - 38
     - line address bits [39:2] (tag [37:6], set [5:0])
   * - ``req_write``
     - in
     - 1
     - 1 for WRITE, 0 for READ
   * - ``req_pid``
     - in
     - 4
     - partition ID
   * - ``req_txn``
     - in
     - 14
     - transaction ID
   * - ``req_mask``
     - in
     - 16
     - way mask of the partition ID at the time of the request
   * - ``req_wdata``
     - in
     - 512
     - write data of a WRITE
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``rsp_data``, ``rsp_status``, ``rsp_txn``
     - out
     - 512, 2, 14
     - response fields as on ``mesh_rsp_data``
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - miss-channel handshake
   * - ``miss_kind``, ``miss_poison``
     - out
     - 2, 1
     - message kind and poison, as on ``mem_miss_data``
   * - ``miss_line``
     - out
     - 38
     - line address bits [39:2]
   * - ``miss_mshr``
     - out
     - 4
     - {MSHR, generation}, miss ID bits [3:0]
   * - ``miss_pid``
     - out
     - 4
     - requester, or owner of a victim
   * - ``miss_data``
     - out
     - 512
     - data of VICTIM and WRITE, zero otherwise
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill handshake, for fills whose header was checked and whose miss ID names this bank
   * - ``fill_mshr``, ``fill_pid``, ``fill_poison``
     - in
     - 4, 4, 1
     - fill header fields, corrected
   * - ``fill_data``
     - in
     - 512
     - fill data
   * - ``stat_valid``, ``stat_hit``, ``stat_pid``
     - out
     - 1, 1, 4
     - one pulse for each request when its lookup is decided as a hit or a miss (waits and replays give none)
   * - ``tag_err_valid``, ``tag_err_double``, ``tag_err_set``, ``tag_err_way``
     - out
     - 1, 1, 6, 4
     - one pulse for each tag error found
   * - ``data_err_valid``, ``data_err_double``, ``data_err_set``, ``data_err_way``, ``data_err_half``
     - out
     - 1, 1, 6, 4, 1
     - one pulse for each data error found on a hit or a victim
   * - ``fill_drop_valid``, ``fill_drop_cause``, ``fill_drop_mshr``
     - out
     - 1, 1, 4
     - one pulse for each dropped fill, cause 0 not outstanding and 1 partition ID
   * - ``inject_tag``, ``inject_data``
     - in
     - 1, 1
     - one-cycle pulses that arm an error injection
   * - ``inject_double``, ``inject_bit_a``, ``inject_bit_b``
     - in
     - 1, 9, 9
     - error injection setting, held while armed
   * - ``inject_armed``
     - out
     - 1
     - an injection is armed and not yet written
   * - ``init_done``
     - out
     - 1
     - the tag sweep after reset has ended
