Function 5: bench cases for the lost fill, the late header stop and the configuration after rst_n
=================================================================================================

Three faults of release 1.0 each got a bench case that fails on the RTL of
release 1.0 (commit 9e23496) and passes on the mended RTL. Each case is
part of an existing run, so the sign-off's bench item list is unchanged.
The figures are from the simulator, and Verilator gives the same checks.

Cases
-----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - on the RTL of release 1.0
     - on the mended RTL
   * - ``ecc_data``
     - after ``rst_n``, eight READ misses that hold every MSHR of bank 0 lose their only fills to an uncorrectable header (fill bits 514 and 521 flipped), one miss of bank 1 loses its fill to a partition ID that differs, and a ninth miss of bank 0 follows
     - 11 failed checks: ``READ 0..9 ... got no response 201672 cycles after the first lost fill's message`` and ``the READ miss ... never left, as no MSHR of bank 0 became free``
     - the nine misses end UNCORRECTABLE with zero data 196,590 to 196,598 cycles (196,432 for the bank 1 miss) after their messages, at the third step of the wait count, the ninth miss leaves and is served, the ended lines hit as poisoned, and a late fill is recorded in FILLERR as not outstanding
   * - ``header_stop``
     - a bad header waits in the skid register behind a WRITE whose beat is offered 1 to 6 cycles after it, and behind seven READs of one line held by their fill
     - 140 failed checks, among them ``ready high 2 cycles after an uncorrectable request header (req 0 wr 1)`` and a response for the WRITE whose beat came after the stop
     - both readies low from the second cycle after the bad header, as with an empty ingress; the WRITE is not answered and the seven READs are
   * - ``reset_domains``
     - IDs 12 to 15 with empty masks and ALLOC_EN at 0, ``rst_n`` alone, the first READ in the cycle in which the readies rise and the others 31, 61 and 91 cycles later
     - 5 failed checks: ``READ of ID 12 ... empty mask, sent as READ and allocated after rst_n``
     - each READ leaves as READ_NOALLOC; the readies rise 458 to 465 ``clk`` cycles (58 ``pclk`` cycles) after the release

Checks that follow the new rules
--------------------------------

The readies after ``rst_n`` are late only once both 300 ``clk`` cycles and
200 ``pclk`` cycles have passed since the release. The request-header stop
is held to the second cycle in every case, which is where the slice lowers
the readies. The idle watchdog stands still while a miss with a lost fill
waits. A reused transaction number no longer finds the response of its
earlier use, which had let two waits of the bench return at once after
16,384 requests.

Sign-off's function groups
--------------------------

``signoff run signoff/llc_slice.toml -j 3 --only
lock,design,bench,coverage,mutants`` on the RTL of commit ce62ec1, in
which the miss tracker keeps the wait of each miss: bench 16 of 16,
coverage 3 of 3, mutants 2 of 2, with 28 of 30 caught and one proved
equivalent in the all-module draw and 19 of 20 in the control draw. The
mutants drawn in the fill steering's made fill, its port ready and the
ingress were caught. The survivors:

- 8, a syndrome bit of the upper data half's decoder, cannot be seen: the
  injection register reaches the lower half only.
- 23 holds the INJECT decode of the ``clk`` configuration at 1, so every
  message of the resend or of a WAYMASK write also loads the injection
  bit fields. A bank takes those fields when it is armed, so the mutant
  changes no port; this is reasoning, not a proof, and the check's own
  proof did not decide within its time.
- 101 holds a bank's clock gate open and changes power only.

An earlier run of the same groups, on the wait table that the fill
steering first had (commit 21e9955, run ``top_route_10``), left a fourth
survivor: bit 10 of the wait count inverted at its adder ended each
lost-fill miss 1,024 cycles early, inside the window that the
specification then gave. The Fill section now states the count (steps of
65,536 cycles of waiting since ``rst_n``, the end at the third step after
the message), and the bench keeps the same count and fails a miss that
ends elsewhere. A copy of that design with the mutant made by hand failed
``ecc_data`` with ``answered at wait count 195595, not at the third step
after its message (196608)``. In the tracker's 19-bit count the same
inversion moves no step boundary.

The ``ecc_data`` run takes 11 s in Verilator with the added case (6.9 s
with the case before the step check, 4.7 s before the case), and the twelve
runs together about 18 s.
