Function 4: the top's surviving mutants
=======================================

The top's mutant check (``signoff/llc_slice.toml``) passed in run
``release_1`` with 27 of 30 caught in the all-module draw, one more proved
equivalent, and 17 of 20 in the control draw. It listed six survivors.
Three of them are now caught by a new case at the end of bench run
``alloc_sixteen``, and the other three cannot be seen at the ports.

Mutants 4 and 91 drop the reset of one low part of the miss tracker's
counts, the misses of ID 7 and the fills of ID 2. A low part counts the
events since the last interval end, so the mutant shows only when
``rst_n`` comes while that count is not zero. No run read the statistics
after such a reset. At power-on the mutated register starts from the
simulator's fill, and with the all-ones start of the mutant check the
capture flag is also 1 in the first cycle, before the reset has passed
its synchronizer, so the low parts restart from zero there. From a random
start instead, run ``alloc_two`` catches mutant 91 as it stands (``two
IDs: ID 2 FILLS 29 with no request``).

Mutant 95 holds the enable of the first shadow-tag macro (IDs 0 to 3) at
1. It is not a power-only change. The write strobe is shared by the four
macros, so every sample of IDs 4 to 15 also writes its new row into the
first macro, at the row of the ID with the same two low ID bits in the
same set. The runs gave each ID its own sampled set, so the overwritten
rows were never read again.

The new case lets all 16 IDs hit, miss, fill and sample, and then applies
``rst_n`` alone for 50 ns inside that interval, with an access offered
throughout. While the first interval after the sweep runs, it reads HITS,
MISSES, BUSY, OUTSTANDING and FILLS of every ID, which must all be zero
(*Interface specification*, Resets) and must be read before that interval
ends. In the first interval IDs 1, 5, 9 and 13 sample one set in turn,
beside IDs 2 and 7. At its end the statistics are checked against the
reference model as in the run's earlier updates: SAMPLES, SHADOWHITS and
STALL of each active ID, HITS plus MISSES against its requests, FILLS
against MISSES, FILLS of the idle IDs at zero, and ACTIVEMASK after the
allocation. An ID whose count outlives the reset reads nonzero after it,
and in the first interval it has more misses or fills than requests, or it
turns active and takes a way from the others.

Each of the three was put by hand into a scratch copy of the RTL, never
committed, and the copy ran ``signoff run signoff/llc_slice.toml --only
lock,design,bench -j 2``. Each failed ``alloc_sixteen`` alone::

    mutant 4:  CHECK FAIL cycle 56622 at 70777.563 ns: statistic 1 of ID 7 reads 4 after rst_n
    mutant 91: CHECK FAIL cycle 55525 at 69405.645 ns: statistic 4 of ID 2 reads 2 after rst_n
    mutant 95: CHECK FAIL cycle 63183 at 78979.029 ns: first interval after rst_n: ID 1 SHADOWHITS 0, reference 2

Mutants 4 and 91 also fail the first interval's checks (``ID 7 HITS 2 +
MISSES 8, but 6 requests`` and ``ID 2 FILLS 7 but MISSES 5``). The same
three, switched on in the mutant check's own netlist, failed in the same
way, and with no mutant the run passes.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
     - now
   * - 4
     - all
     - reset of ID 7's low miss count lost
     - caught by ``alloc_sixteen``
   * - 91
     - control
     - reset of ID 2's low fill count lost
     - caught by ``alloc_sixteen``
   * - 95
     - control
     - first shadow-tag macro enabled in every cycle
     - caught by ``alloc_sixteen``
   * - 8
     - all
     - bank 0's upper data decoder compares the syndrome with bit 7 inverted
     - unobservable, no error reaches the upper half
   * - 22
     - all
     - every configuration message loads the injection fields
     - unobservable, the banks never read the extra loads
   * - 101
     - control
     - bank 2's gate enable held at 1
     - power only

Mutant 8 changes only the correction of bank 0's upper half, and a bit is
corrected only when the word's parity fails. The injection register flips
bits of the lower half alone (*Interface specification*, APB registers),
the upper half's check bits are written by the encoder with its data, and
no port carries check bits, so the upper decoder never sees an error. It
is the gap that bank mutant 93 left (*Function 3: the bank's surviving
mutants*).

Mutant 22 makes a CTRL, INTERVAL or WAYMASK message load the double flag
and bits A and B of the injection, as an INJECT message does. The arming
flag travels with each message, and the APB side sets it only on an
INJECT message while an arming is pending, so the extra loads never arm a
bank and leave STATUS bit 2 as it was. A bank copies the three fields only
on the edge after an arming pulse, and that pulse follows the INJECT
message by one cycle, so the bank copies the fields that the INJECT
message loaded. A later message can change them only after that edge.

A proof in a scratch copy, not committed, confirms this. It joins the APB registers, the
configuration handshake, the configuration registers as written and as
mutated, and four bank injection registers behind each, with both clocks,
every reset and every input free from a start of zeros and the clock
gates modelled as latches. Property-directed reachability showed the
arming pulses, the flip masks, the armed flags and the other outputs of
the two configuration registers equal in 103 s. With bit A of the mutated
copy inverted on load instead, it found a difference in the tag flip mask
at step 15.

Mutant 101 is the change of bank mutant 103 in *Function 3: the bank's
surviving mutants*. Every register behind the bank gate holds its value
while the bank is idle, so only the idle-power check (``make
signoff-power``) sees it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1``
     - now
   * - all-module draw caught
     - 27 of 30
     - 28 of 30
   * - control draw caught
     - 17 of 20
     - 19 of 20
   * - ``alloc_sixteen``, simulated time
     - 63 us
     - 90 us
   * - ``alloc_sixteen``, wall time
     - 0.86 s
     - 1.43 s
   * - all 12 runs, wall time
     - 17.0 s
     - 17.7 s

The bench passed on the RTL with the new case
(``signoff run signoff/llc_slice.toml --only lock,design,bench -j 2``,
16 of 16 items). The mutant check then ran on the same tree
(``signoff run signoff/llc_slice.toml -j 2 --only
lock,design,bench,mutants``) and passed in 1,360 s with three
survivors, 8, 22 and 101::

    PASS  mutants      2 of 2 items passed, 1360 s
    all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The case also passes in the four-state simulator on the RTL, which the
power check uses to run this testbench on the netlists.

The top's gate simulation then ran with the new case on the netlists of
run ``release_1`` (``signoff run signoff/llc_slice.toml --only
lock,design,bench,gatesim -j 6``) and passed, 24 of 24 items in 476 s,
with the bench figures unchanged. The bank's gate simulation
(``signoff/llc_bank.toml``, the same groups) passed 24 of 24 in 659 s on
that run's bank netlists. ``coverage`` runs in ``make ci``. The
lock item had nothing to compare in the scratch copies of the RTL.
