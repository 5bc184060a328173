Top sign-off 1: the routed top of run top_route_1
=================================================

The sign-off command ran on the routed top of run ``top_route_1`` in all
four modes, with the bank's views and GDS from run ``bank_route_2``. It ran
without ``drc``, which takes most of a top's run, and without ``mutants``,
which CI runs on every landing (``--only`` with every other group, out
folder ``build/signoff/llc_slice_nodrc``).

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - what failed
   * - lock, design, size, equiv, rtl, bench, coverage, grid, power, macros, parasitics, corners
     - PASS
     -
   * - slack
     - FAIL, 82 of 84
     - shift and shift_aged at SS: -215 ps on 29 paths from ``rst_n``, bounded at 1,250 ps against the 10 ns shift clock; ``func`` and ``func_aged`` meet setup and hold at every corner
   * - electrical
     - FAIL, 12 of 25
     - slew over 100 ps on 6,898 pins at SS, the worst 701 ps on scan inputs of the miss arbiter's skids
   * - structure
     - FAIL, 5 of 6
     - ten unread APB inputs (the address's byte bits and the reserved data bits 31 to 24), not listed
   * - crossings
     - FAIL, 2 of 5
     - 140 crossings of the ``pclk``/``clk`` handshakes and the scan inputs with no entry; the reset item
   * - placement
     - ERROR, 3 of 4
     - its ``check_placement`` stopped with an error (vector index 2179 out of 654)
   * - lvs, ir, exceptions, levels, record
     - FAIL or ERROR
     - n-wells without taps, drop 2.23% over the grid's pins, exceptions, the bank's run not PASS, no record; verdict SIGNOFF FAIL, 18 groups passed

Each failure was followed up in the repository after the run:

* ``slack``: the ``rst_n`` bound is now one period of the mode's clock.
* ``electrical``: with ``scan_en`` held at 0 in the top's flow, the scan
  inputs' arcs are off, and the repairs never saw the slew on the chains'
  hops. The top's repair after global route (``grt_repair.tcl``) now runs
  ``repair_design`` with ``scan_en`` free.
* ``structure``: the ten inputs are listed under ``[[allow]]``; a run of
  ``structure`` and ``crossings`` alone then passed ``structure``.
* ``crossings``: the handshakes are listed (synchronizers and the held
  words they qualify) and the scan inputs as ``other`` in the functional
  modes. The same run then failed only the reset item: ``rst_n`` and
  ``presetn`` reach about 2,000 clock-gate enables through their
  synchronizers' asynchronous clear, which stands in ``signoff/pending``.
* ``placement``: the router's own ``check_placement`` finds no fault on the
  same database (``make signoff-placement``), and the item stands in
  ``signoff/pending`` as a tool fault.
