Bank route 2: clean route, and the first whole sign-off of the bank
===================================================================

The bank was rebuilt from synthesis to GDS with three changes from run 1,
then taken through the whole sign-off command in all four modes. Setup is
timed in ``func`` at SS with the aging derate, hold at FF in ``func_aged``.

Changes
-------

* Bank-gate enable. The gate's clock arrives at the clock pin, a tree's
  latency before the registers, and ``req_valid``, ``fill_valid``,
  ``inject_tag`` and ``inject_data`` reach its enable straight from the
  ports. With 60% of the period for the top these missed setup by 20.5 ps
  in run 1. The constraints now give the top 40% of the period on these four
  inputs, and ``signoff/llc_bank.toml`` states the same budget. Flat timing
  across both levels judges the top's side.
* Tag macros. Run 1 stopped at 63 router violations, all between the die
  edge and the lowest pins of tag macro 1, where the bus pins under the
  macro's pin edge had no room to turn. The three tag macros now stand
  2.7 um above the band-side edge (``LLC_TAG_LIFT``), and the narrow pin
  group starts 5 um clear of tag macro 1's pin edge.
* Dont-use list. The placement's repair step now reads the flow's dont-use
  list (``flow/common/dont_use.tcl``), so it adds no ``xp`` cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 29,451 cells, 8,103 registers
   * - placement, after repair
     - setup +80.1 ps
   * - clock tree and repair
     - setup +46.2 ps, hold +5.9 ps; latency 342 to 375 ps, skew 33.5 ps (tree builder's estimate)
   * - global route
     - overflow 0
   * - detailed route
     - 0 violations, 90 s on 6 threads
   * - final report (extracted)
     - setup +45.4 ps
   * - cells (no taps, fill or macros)
     - 58,198

The whole flow took 6 minutes 26 seconds on 6 threads, against about an
hour in run 1, where the detailed route spent 37 minutes on the corner of
tag macro 1.

Clock tree
----------

On the routed bank at SS without derates the registers see the clock 334
to 377 ps after the clock pin (median 347.5 ps). The latest register is the
bank's reset register, which stands beside the pin on the ungated clock:
the tree builder balances it with 14 buffers in series. The other registers
end at 361.7 ps, through ten levels from the pin: the bank gate, five
levels of buffers to the 555 group gates, the group gate and two leaf levels,
each of 26 to 46 ps. Trials of the tree step alone (not kept) gave 322 to
365 ps with only BUFx12f buffers (skew 43 ps), 336 to 369 ps with BUFx12f
and BUFx16f, 344 to 379 ps with 30-sink clusters of at most 60 um, and 388
to 427 ps with buffers at most 60 um apart. The plan's budget is about 300
ps, which no setting reached.

Sign-off
--------

The sign-off command then ran whole on this bank in all four modes, on its
final DEF and GDS and its synthesized netlist. Verdict: SIGNOFF FAIL, 21
groups passed. The figures below are those of the command's report of that
run, which is not part of the repository.

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - report lines
   * - lock, placement, size, structure, design, grid, equiv, lvs, crossings, coverage, bench, parasitics, slack, corners, rtl, routing, macros, power, ir, gatesim, drc
     - PASS
     - ``setup_slack_ns=0.04962 hold_slack_ns=0.011326`` over every mode and corner; ``router_violations`` 0, ``ir_drop_pct`` 0.227, ``drc_stock_markers`` 62,081 in rules that stock blocks break too
   * - electrical
     - FAIL, 24 of 25
     - ``fail port_buffers: 7 ports meet logic with no buffer or pad between: inject_bit_a[4], inject_bit_a[5], inject_bit_a[6], inject_bit_a[7], inject_bit_b[4] and 2 more``
   * - mutants
     - FAIL, 1 of 2
     - ``fail all: 83.333 % (at least 85), 25 of 30 caught``
   * - sdc, exceptions, clocks, constrained
     - ERROR
     - ``error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)``, the timer's audit in ``func`` at SS
   * - record
     - ERROR
     - ``runs/signoff.csv has no row for llc_bank: run once with --record, and commit it``
   * - frozen, rebuilt, antenna, levels, goals, faults
     - not applicable
     -

The slack and corners groups note that paths through the SRAM macros are
estimates, because the macros' timing views are typical only. Line and
branch coverage were both 100%, and the synthesized netlist held 29,428
cells.

Each failure was followed up after the run:

* ``electrical``: the repairs after the tree had taken out the port buffers
  of the seven inputs. Run ``bank_route_3`` gives each switching input a
  buffer after the last repair.
* ``mutants``: the testbench now flips every bit of a data word alone and
  with its neighbour and puts a single tag error in each way of a set
  (commit 3f02910), for the survivors in the injection bit compare, the
  first tag error and the queue's dependence on a freeing entry.
* ``sdc``, ``exceptions``, ``clocks``, ``constrained``: these stand in
  ``signoff/pending`` as tool rows. The likely cause is the four inputs
  that reach the bank gate's enable straight from the ports, where a search
  from the port does not end.
* ``record``: a run with ``--record`` wrote the synthesized cell count to
  ``runs/signoff.csv``, which is all that it holds for the bank. The other
  figures of this run were not recorded there.

Not checked here
----------------

* The own checks of the bank alone (``make signoff-layout``): SLVT 8.3%,
  hold buffers 6.65% of cell area, starting utilization 55.0%; the clock
  trunk leaves M5 and M6 in 337 segments, short runs on M3 and M4 between
  neighbouring clock gates, and fails.
