Function 2: merges by bank pair and the registered band crossing
================================================================

Two RTL changes of the top were decided by the layout (run records
``top_place_1`` and ``top_route_1``, review item R20): the responses and
miss messages of each pair of banks now meet in a merge unit beside the
banks, and every signal that crosses the band leaves a register. Each was
run through the testbench, coverage and the mutant check of the sign-off
command on ``signoff/llc_slice.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - merges, combinational crossing
     - registered crossing
   * - testbench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``hit_latency_cycles``
     - 9
     - 9
     - 10 (limit 10)
   * - ``requests_per_kcycle``
     - 1000
     - 1000
     - 1000
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - line and branch coverage
     - 99.75%, 99.36%
     - 99.7%, 99.4%
     - 99.75%, 99.36%
   * - bits across the band's middle for responses and misses
     - 2,186
     - 1,094
     - 1,094 and two readies

With the merges in, the return crossbar's round-robin pointer, which had
survived because the order was free, is caught: the specification now
states the order within each pair and between the pairs, and the workload
run checks it by holding the response and miss channels while two banks
answer in turn. With the registered crossing, control mutant 103 in the
bank's miss output (``!miss_valid`` inverted in the load of its output
register) survived at first, because the longer path no longer let a
bank's miss ready fall while it held a beat. The workload run now holds the
memory-side ready low with eight misses of one bank waiting, for each bank,
then drains them against a random ready, and the mutant is caught.

The mutant check on the bank's own configuration (``signoff/llc_bank.toml``,
in the whole sign-off of run ``bank_route_2``) caught 25 of 30 in the
all-module draw, under the limit of 26. Its survivors are in the injection
bit compare, the first-error choice of the tag check, the pending-line
condition of a hit and the queue's dependence on a freeing entry; they are
listed in ``signoff/pending``.
