Function 3: the bank's surviving mutants
========================================

The whole sign-off of run ``bank_route_6`` passed the mutant check on the
bank's own configuration (``signoff/llc_bank.toml``) with 29 of 30 caught in
the all-module draw and 17 of 20 in the control draw. A second run of the
check alone (``--only lock,design,bench,mutants``) drew the same four
survivors. Mutant 11 was set aside by the command's own rule.

Each survivor was switched on by a plusarg in a scratch copy of the RTL,
never committed, with a monitor that counts the condition under which the
mutant changes anything. The copy ran the 12 testbench runs and 80 more
seeds of the eight heaviest runs. A control mutant in the same copy (the
lower half's single-error flag held at 0) failed run ``ecc_data``, so the
switch works.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - condition counted
     - seen
   * - 20
     - ``!line_pending`` held at 1 in the tag stage's ``hit_done``
     - a lookup that hits a valid way while the line's fill is outstanding
     - 0 in 930,416 lookups
   * - 93
     - the upper decoder's single-error flag held at 0
     - the upper decoder's syndrome or parity nonzero
     - 0
   * - 103
     - the bank gate's enable held at 1
     - cycles with the enable low
     - 1.55 million without the mutant, 0 with it
   * - 107
     - the load of ``s5_main_mshr`` inverted
     - the free MSHR number changing between the cycle before a miss lookup and the lookup
     - 0 in 7,531 miss lookups

Mutant 20 is redundant: a line is stored only after a lookup that found it
neither stored nor outstanding, a fill makes its way clean and frees its
MSHR on the same edge, and a tag error replays the lookup after the repair,
so no way holds a valid copy of a line whose fill is outstanding. Mutant
107 is equivalent: the cycle before a lookup never changes the MSHR table,
and a k-induction proof on the whole bank (memories as free inputs, the
clock gate passed through) holds in 40 s and fails at step 1 with the
property inverted. Mutant 103 changes power only, since every register
behind the bank gate holds its value while the bank is idle. The bench may
not reach inside the design, so only the idle-power check
(``make signoff-power``) sees it.

Mutant 93 is unobservable because the injection register flips bits of the
lower half of the line only (*Slice interface*, INJECT), and the upper
half's check bits are written by the same encoder as its data. This leaves
a gap in verification: correction of line bits 256 to 511, their
``CORRECTED`` and ``UNCORRECTABLE`` status and the ``DATAERR`` half bit set
to 1 are never exercised. Coverage does not show it, since both halves use
one decoder module. Closing it needs a test-only fault option in the data
macro's simulation model, which has not been written.
