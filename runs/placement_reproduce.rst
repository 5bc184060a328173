Run placement_reproduce
=======================

``make placement-reproduce`` at commit a7adf1e, on 2026-12-25: the test
case ``tests/cases/placement_fence_row_gap`` and three variants that the
target derives from it, each read with the kit's technology and
standard-cell LEF and put through ``check_placement -verbose``, once with
the timer that the sign-off command calls for its placement item
(``openroad`` on the path, version 26Q2) and once with the router. The case
has four rows, a gap of six row heights, four rows above it, a fence over
the lower half of the upper rows, and one inverter in the fence on the
first row above the gap. Its table::

    fence_gap      openroad RESULT 1 vector::_M_range_check: __n (which is 11) >= this->size() (which is 10)
    fence_gap      laypnr   RESULT 0
    no_fence       openroad RESULT 0
    no_fence       laypnr   RESULT 0
    no_gap         openroad RESULT 0
    no_gap         laypnr   RESULT 0
    outside_fence  openroad RESULT 1 DPL-0033
    outside_fence  laypnr   RESULT 1 DPL-0033

The timer stops with the error that the sign-off's placement item gives on
the routed top (there ``__n (which is 2179) >= this->size() (which is
654)``) only when a fence member stands above a gap between runs of rows;
with the fence removed, or with the gap filled with rows, the same cell
passes. The router's check passes the case. Both find the fault when the
cell is moved out of its fence (``outside_fence``, region check failed),
so the router's check that ``make signoff-placement`` runs does judge
fence membership. On the routed top the cell on such a row is
``clk_trunk_entry``, in the north edge fence.

The target fails when a run gives no result line; with
``OPEN_TIMER_EXE=false`` it failed, as it should, with "no result (exit
1)" on each of the timer's four runs.

What this does not show: why the timer indexes past its row table. Its
source was not read.
