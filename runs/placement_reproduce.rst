Run placement_reproduce
=======================

``make placement-reproduce``, on 2026-12-25: the test case
``tests/cases/placement_fence_row_gap`` and five variants that the target
derives from it, each read with the kit's technology and standard-cell LEF
and put through ``check_placement -verbose``, once with the timer that the
sign-off command calls for its placement item (``openroad`` on the path,
version 26Q2) and once with the router. The case has four rows, a gap of
six row heights, four rows above it, a fence over the lower half of the
upper rows, and one inverter in the fence on the first row above the gap.
The variants remove the fence (``no_fence``), fill the gap with rows
(``no_gap``), leave three of the six lines of the gap empty
(``short_gap``), put rows on the gap's six lines beside the fence's
columns only (``gap_elsewhere``), and fill the gap but move the inverter
out of its fence (``outside_fence``). The table, from the target as
committed with the five variants::

    fence_gap      openroad RESULT 1 vector::_M_range_check: __n (which is 11) >= this->size() (which is 10)
    fence_gap      laypnr   RESULT 0
    no_fence       openroad RESULT 0
    no_fence       laypnr   RESULT 0
    no_gap         openroad RESULT 0
    no_gap         laypnr   RESULT 0
    short_gap      openroad RESULT 0
    short_gap      laypnr   RESULT 0
    gap_elsewhere  openroad RESULT 0
    gap_elsewhere  laypnr   RESULT 0
    outside_fence  openroad RESULT 1 DPL-0033
    outside_fence  laypnr   RESULT 1 DPL-0033

The timer stops with the error that the sign-off's placement item gives on
the routed top (there ``__n (which is 2179) >= this->size() (which is
654)``) here only when a fence member stands high above a gap that leaves whole
row lines of the die empty. A gap of three lines passes, and rows on the
gap's lines beside the fence pass too. The index in the message follows
the member's row counted from the die's bottom edge: ``clk_trunk_entry``
stands at y 588.33 um, row 2179 of the top's 2,184. The size is close to
the count of row lines that hold any row: 8 in the case (size 10), and 647
of 2,184 at the top (size 654), read from the release layout's final
database, whose channels carry rows only at their ends and at their
repeater stations while the banks stand over the rest of those lines. The
reading that fits is a table of the row lines present, indexed by the
absolute row number. The router's
check passes the case. Both find the fault when the cell is moved out of
its fence (``outside_fence``, region check failed), so the router's check
that ``make signoff-placement`` runs does judge fence membership.

The target fails when a run gives no result line; with
``OPEN_TIMER_EXE=false`` it failed, as it should, with "no result (exit
1)" on each of the timer's six runs.

What this does not show: why the timer indexes past its row table. Its
source was not read.
