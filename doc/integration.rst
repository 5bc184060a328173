Integration notes
=================

``llc_slice`` is placed 64 times on the chip as a hard macro. Its mesh stop
connects on the west edge and its memory-side agent on the east edge. The
APB port, both clocks and both resets enter at the middle of the north edge,
and the scan ports at the middle of the south edge. Inside, four instances
of the bank partition ``llc_bank`` stand two above and two below the top's
band, as *Slice specification*, section Floorplan, describes. The slice is
always on and has one supply domain (``VDD``, ``VSS``).

These notes describe the RTL and the flow of this commit, which mend four
faults of release 1.0. Release 1.0 is the layout of run ``release_1``,
built from a clean checkout; the release note gives what it signs off and
the four faults it holds. The layout of this commit's RTL is that of run
``top_route_15`` on the bank of ``bank_route_6``. There both levels are
signed off: each ended in SIGNOFF PASS against the release bars
(``llc_bank`` in ``top_route_11``, ``llc_slice`` in ``top_route_15``).
Each figure below names the run that measured it, and what stays open is
listed at the end of these notes.

Outline
-------

Coordinates are in um from the lower left corner of the slice.

.. list-table::
   :header-rows: 1

   * - level
     - size (um)
     - area (um2)
     - locked goal (um2)
   * - ``llc_slice``
     - 569.916 x 589.680
     - 336,068
     - at most 337,000
   * - ``llc_bank``
     - 279.127 x 224.731
     - 62,729
     - at most 63,000

.. list-table:: Bank instances
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_bank0``
     - (0, 364.770)
     - N
   * - ``u_bank1``
     - (290.736, 364.770)
     - N
   * - ``u_bank2``
     - (0, 0)
     - FS
   * - ``u_bank3``
     - (290.736, 0)
     - FS

The band runs from y 224.91 to 364.77 um. The north and south channels
between the west and east banks are 11.61 um wide. Signals are routed on
M7 and below, and M8 and M9 carry the supply grid.

Pins
----

The slice has 2,473 signal pins. West and east pins are on M4 and M6, north
and south pins on M5 and M7. The positions below were read
from the PINS section of the routed top's DEF in run ``top_route_4``. The
floorplan fixes the edge and span of each group. The west and east groups
stay within the band less 2 um at each end (y 226.91 to 362.77 um), and the
north and south groups within the channel less a margin at each side
(x 280.61 to 289.30 um). The pin placer chooses each position within that
span, and a rebuild can move a pin along its edge. The abstract LEF of the
release is the reference for pin positions.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - pins
     - layers
     - span along the edge (um)
   * - ``mesh_req_data``
     - west
     - 80
     - M4 47, M6 33
     - y 319.31 to 329.23
   * - ``mesh_req_valid``, ``mesh_req_ready``
     - west
     - 2
     - M4
     - y 319.12, 319.21
   * - ``mesh_wr_data``
     - west
     - 512
     - M4 329, M6 183
     - y 270.73 to 321.52
   * - ``mesh_wr_valid``, ``mesh_wr_ready``
     - west
     - 2
     - M4
     - y 314.70, 315.08
   * - ``mesh_rsp_data``
     - west
     - 528
     - M4 339, M6 189
     - y 229.01 to 354.06
   * - ``mesh_rsp_valid``, ``mesh_rsp_ready``
     - west
     - 2
     - M4
     - y 280.91, 281.10
   * - ``mem_miss_data``
     - east
     - 576
     - M4 370, M6 206
     - y 230.41 to 361.10
   * - ``mem_miss_valid``, ``mem_miss_ready``
     - east
     - 2
     - M6, M4
     - y 328.46, 328.14
   * - ``mem_fill_data``
     - east
     - 528
     - M4 352, M6 176
     - y 247.79 to 341.52
   * - ``mem_fill_valid``, ``mem_fill_ready``
     - east
     - 2
     - M6
     - y 338.58, 338.83
   * - ``clk``
     - north
     - 1
     - M7
     - x 284.944, centred 0.5 um inside the edge
   * - ``rst_n``
     - north
     - 1
     - M7
     - x 288.912
   * - ``pclk``, ``presetn``
     - north
     - 2
     - M5
     - x 287.916, 288.972
   * - ``apb_paddr``
     - north
     - 12
     - M5 6, M7 6
     - x 282.73 to 289.30
   * - ``apb_pwdata``
     - north
     - 32
     - M5 23, M7 9
     - x 282.44 to 289.17
   * - ``apb_prdata``
     - north
     - 32
     - M5 23, M7 9
     - x 280.62 to 284.82
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pslverr``
     - north
     - 4
     - M5
     - x 282.25 to 284.17
   * - ``apb_pready``
     - north
     - 1
     - M7
     - x 283.28
   * - ``scan_in``
     - south
     - 76
     - M5 44, M7 32
     - x 280.62 to 289.07
   * - ``scan_out``
     - south
     - 76
     - M5 43, M7 33
     - x 281.58 to 289.30
   * - ``scan_en``
     - south
     - 1
     - M7
     - x 283.54
   * - ``scan_mode``
     - south
     - 1
     - M5
     - x 282.54

The ``clk`` pin is placed by the floorplan itself, on the M7 track nearest
the middle of the channel. The supply pins are
described under Power.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - neighbour
     - requirement
   * - mesh stop
     - is reset with ``rst_n``, pairs write-data beats with WRITE requests in order, does not hold a WRITE header back until a later beat is taken, since the slice takes at most two beats ahead of their headers, and matches responses by transaction ID, since they can return out of order
   * - memory-side agent
     - is reset with ``rst_n``, serves the messages for one line in the order it receives them, answers each READ and READ_NOALLOC with one fill carrying its miss ID and partition ID within 131,072 ``clk`` cycles, and sets the fill's poison bit for a line it holds poisoned. The slice ends a miss whose fill has not come 131,072 to 196,608 cycles after its message as poisoned, and a fill later than that may be taken for a newer miss of the same MSHR
   * - APB master
     - may access at any time and waits on ``apb_pready``, which stays low for at most 12 wait cycles on reads of STATUS, statistics and logs
   * - test controller
     - holds ``scan_en`` and ``scan_mode`` at 0 in function

The memory-side agent must keep its own order per line, because the slice
sends a dirty victim and a later read miss of the same line on one channel
and relies on them being served in that order. The message formats and the
order rules are in *Interface specification*, sections Miss channel, Fill
and Order and collisions.

Every output comes from a register through at most a port buffer, except
``apb_pready``, which is a register gated by ``presetn``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - item
     - ``clk``
     - ``pclk``
   * - period
     - 1,250 ps in ``func`` and ``func_aged``, 10 ns in ``shift`` and ``shift_aged``
     - 10 ns in every mode
   * - relation
     - asynchronous to ``pclk``
     - asynchronous to ``clk``
   * - setup uncertainty
     - 30 ps
     - 300 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - source latency in the constraints
     - none
     - none
   * - driver assumed at the pin
     - ``BUFx4_ASAP7_75t_R``
     - ``BUFx4_ASAP7_75t_R``
   * - slew limit on the clock network
     - 60 ps
     - 60 ps

``clk`` enters on M7 and runs down the north channel to a root at the
centre of the band. A trunk of ten LVT buffers drives the four partition
clock pins, and the tree of the top's own registers is delayed until they
see the clock together with the banks' registers (*Slice specification*,
section Clocks, resets and scan). ``pclk`` clocks only the APB registers, the
``pclk`` side of the handshakes and its own reset synchronizer, all in the
top. Its trunk to the sixteen WAYMASK clock gates runs on M6 and M7 like
that of ``clk``.

The timing views of the slice count from its clock pins. The chip clock
tree must deliver ``clk`` to the pin early enough that the registers of the
slice, one insertion delay later, stand in the same window as those of the
mesh stop and the memory-side agent. The port budgets under Timing count
from that arrival.

.. list-table:: Clock tree figures
   :header-rows: 1

   * - figure
     - limit or plan
     - measured
     - run
   * - insertion delay, ``clk`` pin to every register and macro clock pin, flat, SS without derates
     - at most 595 ps
     - 569.8 ps
     - ``release_1``
   * - insertion delay at FF, the same pins
     -
     - 361.9 ps
     - ``release_1``
   * - skew over the same pins
     - at most 100 ps
     - 68.0 ps at SS, 42.8 ps at FF
     - ``release_1``
   * - clock slew at every pin of the tree, both levels
     - at most 60 ps
     - 60.0 ps
     - ``release_1``
   * - top's registers less the banks' registers, mean arrival without derates
     - none
     - +14.5 ps at SS, +4.6 ps at FF
     - ``release_1``
   * - partition clock pin to the bank's registers, mean, SS and FF without derates
     - about 300 ps
     - 281.8 ps and 171.5 ps, from the bank's view sessions
     - ``release_1``
   * - ``pclk`` insertion delay and skew
     -
     - no record
     -

The flat figures come from the project's own timing check on the routed top
with the routed bank, in run ``release_1``, whose layouts are those of runs
``top_route_9`` and ``bank_route_6``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low and asynchronous to both clocks. Inside the slice each
pin is sampled by a two-stage synchronizer in every domain that it resets,
so the reset is taken and released on that domain's clock edges, two edges
after the pin changes. The chip needs no synchronizer for them. Either can be
asserted alone, or both together, in any order.
*Interface specification*, section Resets, gives the full effect of each.

.. list-table::
   :header-rows: 1

   * - item
     - ``rst_n``
     - ``presetn``
   * - minimum low time
     - 50 ns (40 ``clk`` cycles)
     - 50 ns (5 ``pclk`` cycles)
   * - during the reset
     - ``mesh_req_ready``, ``mesh_wr_ready`` and ``mem_fill_ready`` are low from the fourth ``clk`` edge after the fall, and reads of ``clk`` registers return zero
     - ``apb_pready`` is low from the third ``pclk`` edge after the fall, and an APB access in progress is aborted
   * - after the release
     - a sweep clears every tag, shadow-tag and counter row, and the configuration is sent again. The three readies stay low until both have ended, at most 200 ``pclk`` cycles after the release of ``rst_n``, or of ``presetn`` where that is later
     - an APB access can start in the first ``pclk`` cycle
   * - configuration
     - the APB registers keep their values and are sent again to the ``clk`` domain
     - the APB registers return to their reset values, and the ``clk`` domain takes that configuration within 200 ``pclk`` cycles
   * - neighbours
     - the mesh stop and the memory-side agent must be reset with it and drop every request, beat or fill outstanding with the slice
     -

With ``scan_mode`` at 1 the synchronizers pass both resets straight through,
and the tester controls them directly.

Power
-----

The slice is timed at SS (0.63 V, 100 C). Power and static drop are
analysed at the typical corner (0.7 V, 25 C).

.. list-table:: Supply grid
   :header-rows: 1

   * - level
     - grid
     - supply pins
   * - ``llc_slice``
     - M1 and M2 rails with M5 and M6 straps at a 5.4 um pitch in the band and channels. M9 (vertical) straps 1.6 um wide in ``VDD`` and ``VSS`` pairs 4.4 um apart, one pair every 48.456 um. M7 straps 0.288 um wide under each M9 strap and halfway between the pairs, and 0.544 um ``VDD`` and ``VSS`` straps 0.6 um either side of each bank's centre line. M8 (horizontal) straps 1.132 um wide, one for each rail every 5.4 um
     - 11 M9 straps for each rail over the full height, ``VDD`` centred at x = 39.678 + 48.456k um and ``VSS`` at x = 45.678 + 48.456k um (k = 0 to 10)
   * - ``llc_bank``
     - M1 and M2 rails, M5 straps 0.12 um and M6 straps 0.288 um wide, both at a 5.4 um pitch
     - 42 M6 straps for each rail across the bank's width, reached from the top's M7 straps where they cross them

The drop is analysed with the grid fed at bump pads 16 um wide on the M9
straps. The pads stand in rows 25 um apart, centred on the die (y = 19.84 +
25k um), and the rows alternate between the rails along each strap, the
next pair of straps starting with the other rail. Each rail thus has a pad
every 50 um along each of its straps, 127 ``VDD`` and 126 ``VSS`` pads in
all, and both rails have pads within 20 um of the straps' ends. Each pad is
taken as eight feed points 2 um apart.
The bump map of the chip must give the slice at least these pads at these
places, or the drop must be analysed again.

The static drop limit of 3% per rail is counted from the bump pads to the
cells. Because the drops of the two levels add, it is shared as 2.0% for the
top's grid and 1.0% inside each partition (*Slice specification*, section
Power). The specification gives no share to the package or the bump
network, and chip integration must budget their drop apart from the 3%.

.. list-table:: Power and current
   :header-rows: 1

   * - figure
     - power
     - current at 0.7 V
     - source
   * - stated macro power of one bank (19 macros at 2 mW, 4 at 1 mW)
     - 42 mW
     - 60.0 mA
     - locked limits
   * - stated macro power of the top's own macros (4 at 2 mW, 1 at 1 mW)
     - 9 mW
     - 12.9 mA
     - locked limits
   * - stated macro power of the slice
     - 177 mW
     - 252.9 mA
     - locked limits
   * - stated macro power with the macros' clock-pin power from Liberty, before logic
     - about 386 mW (1.18 W/mm2)
     - about 551 mA
     - *Design review*, item R9
   * - standard cells, full load
     - 51.572 mW
     - 73.7 mA
     - ``bank_route_2`` and ``top_route_1``
   * - standard cells, idle
     - 5.436 mW
     - 7.8 mA
     - ``bank_route_2`` and ``top_route_1``
   * - macros from their typical views, full load
     - 60.681 mW
     - 86.7 mA
     - ``bank_route_2`` and ``top_route_1``
   * - macros from their typical views, idle
     - 23.263 mW
     - 33.2 mA
     - ``bank_route_2`` and ``top_route_1``

The currents are the powers divided by 0.7 V. The measured figures come from
the testbench's workload on the routed netlists at 1.25 ns, analysed at the
typical corner without glitches. The drop sign-off adds the stated macro
power to the macros' clock-pin power from Liberty, which is about 2.15 mW for
a macro clocked every cycle.

.. list-table:: Static drop
   :header-rows: 1

   * - analysis
     - limit
     - figure
     - run
   * - sign-off, top on the bank's views
     - 2.0%
     - 1.451% (10.157 mV), fed at 1,056 ``VDD`` and 968 ``VSS`` points
     - ``top_signoff_2``
   * - own check, each bank's power spread over its straps
     - 2.0%
     - 2.05% on ``VDD``, 4.19% on ``VSS``
     - ``top_route_2``
   * - bank alone
     - 1.0%
     - no record
     -

Scan
----

Every flip-flop except those of the reset synchronizers is a scan
flip-flop. The chains are stitched by placement, and each holds registers of
one clock. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flip-flops
   * - 16 in each bank
     - bank ``b`` on ``[16b+15:16b]``
     - ``clk``
     - 504 to 507 a chain, 8,103 a bank
   * - 11 of the top
     - ``[74:64]``
     - ``clk``
     - as the scan description lists
   * - 1 of the top
     - ``[75]``
     - ``pclk``
     - as the scan description lists

.. list-table::
   :header-rows: 1

   * - signal
     - function
     - in function
     - in shift
   * - ``scan_en``
     - selects the scan input of every scan flip-flop and opens every clock gate through its test enable
     - 0
     - 1
   * - ``scan_mode``
     - holds the reset synchronizers transparent
     - 0
     - 1, static

Shift runs at 100 MHz on both clocks (modes ``shift`` and ``shift_aged``).
The tester must pulse ``pclk`` as well for chain 75. The scan ports take a fifth
of the shift period from the tester. In the functional modes they carry a
hold check only. A scan shift simulation through every chain passed on the
routed levels of run ``top_route_1``.

Timing
------

Sign-off checks setup and hold in every mode at both corners with extracted
parasitics.

.. list-table:: Modes, corners and derates
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - SS
     - FF
   * - ``func``
     - 1,250 ps
     - 10 ns
     - OCV, late cell derate 1.124, macros 0.855 and 1.236
     - OCV, macros 0.855 and 1.155
   * - ``func_aged``
     - 1,250 ps
     - 10 ns
     - as ``func``
     - as ``func``, with a late clock-cell derate of 1.092
   * - ``shift``
     - 10 ns
     - 10 ns
     - as ``func``
     - as ``func``
   * - ``shift_aged``
     - 10 ns
     - 10 ns
     - as ``func``
     - as ``func_aged``

OCV is 0.95 early and 1.05 late on cell and net delays. The late cell
derate at SS is the OCV with the 7% aging allowance (1.05 x 1.07), and the
clock-cell derate is the OCV with 4% aging (1.05 x 1.04). Because the SRAM
macros have a typical timing view only, they take a further 10% on top of the
OCV and aging: 0.855 early at both corners, 1.155 late at FF (1.05 x 1.10)
and 1.236 late at SS (1.05 x 1.07 x 1.10). The
derates are written at build time from the kit's cell lists, and the written
constraints of each mode and corner hold them. The Liberty views of the bank
and of the slice carry none, and the constraints that time those views must
apply them.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - outside delay, max (min 0)
     - modes
   * - ``mesh_*``, in and out
     - ``clk``
     - 500 ps
     - all
   * - ``mem_*``, in and out
     - ``clk``
     - 550 ps
     - all
   * - ``apb_*``, in and out
     - ``pclk``
     - 4 ns
     - all
   * - ``scan_en``, ``scan_in[74:0]``, ``scan_out[74:0]``
     - ``clk``
     - 2 ns in shift, 250 ps with no setup check in function
     - all
   * - ``scan_in[75]``, ``scan_out[75]``
     - ``pclk``
     - 2 ns in shift, 250 ps with no setup check in function
     - all
   * - ``rst_n``
     - none
     - one ``clk`` period to the synchronizers, without clock latency and with no hold check
     - all
   * - ``presetn``
     - none
     - 10 ns to the synchronizers, without clock latency and with no hold check
     - all

The outside delay is the part of the period left to the chip. It counts
from the clock's arrival at the slice's reference register, the register
whose arrival is nearest the mean over every register of that clock, and
the written constraints name that register. Every input is taken as driven
by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF.

Paths between ``clk`` and ``pclk`` are bounded by one ``clk`` period without
clock latency and carry no hold check, because every crossing goes through a
toggle handshake with two-stage synchronizers. In the functional modes
``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and in the shift
modes at 1.

Inside the slice every bank port is registered in the bank. The bank's
constraints leave the top 750 ps (60% of the period) on each side, and
500 ps (40%) on ``req_valid``, ``fill_valid``, ``inject_tag`` and
``inject_data``, which reach the bank gate's enable straight from the
ports. Flat timing across both levels signs off the boundary.

Long-life limits
----------------

The slice runs always-on for ten years. The derates and slew limits below
are written at build time from the installed kit and are in force in every
timing check. The SLVT share and the idle power are held for the always-on
leakage and the rack's idle budget.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - latest figure
     - run
   * - aging at SS, setup
     - late cell derate 7% beyond OCV (1.124)
     - flat setup +7.8 ps in ``func`` and ``func_aged``
     - ``release_1``
   * - hold at FF, fresh and aged
     - ``func`` fresh, ``func_aged`` with a late clock-cell derate 4% beyond OCV (1.092)
     - flat hold +10.9 ps in ``func`` and +6.7 ps in ``func_aged``
     - ``release_1``
   * - clock slew
     - at most 60 ps
     - 60.0 ps
     - ``release_1``
   * - data slew
     - at most 100 ps
     - no pin over at SS, TT or FF in any mode, by the sign-off's electrical group
     - ``release_1``
   * - clock trunk layers
     - M5 and M6 in the partitions, M6 and M7 at the top, from the root to the partition clock pins and every clock gate
     - 0 segments off their layers at either level
     - ``release_1``
   * - SLVT share, for the always-on leakage
     - at most 25% of cells
     - 10.9% bank, 15.9% top, 12.8% whole
     - ``release_1``
   * - idle standard-cell power
     - at most 15% of full load
     - 11.19%
     - ``release_1``

Estimates
---------

The SRAM macros have typical timing views only, and the top is built and
signed on the bank's abstract views. Every figure that rests on either is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - rests on
   * - setup and hold of every path through a macro, at either level
     - as reported
     - the macros' typical views with the derates above
   * - top's setup and hold in every mode and corner, by the sign-off command
     - slack 72 of 72 items, setup +32.7 ps and hold +9.4 ps (``release_1``); slack 72 of 72 items, setup +40.5 ps and hold +8.3 ps (``top_route_15``)
     - the bank's abstract and the macros' typical views
   * - top's setup in the flow's final report
     - +29.4 ps (``release_1``)
     - the bank's abstract and the macros' typical views
   * - flat setup and hold across both levels
     - +7.8 ps and +6.7 ps (``release_1``); +18.7 ps and +8.8 ps (``top_route_15``)
     - the macros' typical views, with both levels' netlists and extracted parasitics
   * - static drop of the top
     - 0.92% and 1.24% by the sign-off command with the banks' power, 1.22% and 1.55% by the own check (``release_1``)
     - the bank's abstract, the stated macro powers and the macros' clock-pin power from their typical views
   * - macro power and the idle share
     - 60.681 mW load, 23.263 mW idle, 10.54%
     - the macros' typical views
   * - the slice's own timing views
     - as written
     - the bank's abstract views and the macros' typical views

The bank's views up to run ``bank_route_4`` were written in sessions whose
extraction did not reach the timer, as their logs state, so their arcs
carried no wire delay inside the bank and the top's figures on those views
left it out. From run ``bank_route_5`` on, the extraction is written to a
parasitics file and read back before the views are written. Flat timing is
the reference for the boundary.

The insertion delay and skew are read flat on both levels' extracted
netlists. They rest on no abstract, and on the macros' typical views only
through the load of the macro clock pins.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
with ``MANIFEST.txt`` (the commit, and the size and checksum of every source
and view) and ``NOTES.txt`` on how each view was written. ``LEVEL`` is
``llc_slice`` or ``llc_bank``, ``MODE`` one of ``func``, ``func_aged``,
``shift`` and ``shift_aged``, and ``CORNER`` one of ``slow``, ``fast`` and
``typical``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - use
     - run and commit
   * - GDS of the slice with the four banks merged in
     - ``gds/llc_slice.gds``
     - the chip's layout
     - the run named in the release note
   * - GDS of the bank
     - ``gds/llc_bank.gds``
     - the bank's layout alone, for checks of one level
     - the run named in the release note
   * - netlists without physical-only cells
     - ``netlist/LEVEL.v``
     - simulation, equivalence and timing, with the scan chains and the clock tree as routed
     - the run named in the release note
   * - netlists with fill, decap and tap cells
     - ``netlist/LEVEL_physical.v``
     - LVS and power analysis at the chip
     - the run named in the release note
   * - constraints of each level, mode and corner (``slow`` or ``fast``)
     - ``sdc/LEVEL_MODE_CORNER.sdc``
     - timing of the slice and of the bank boundary, written by the timer with every budget as a number and the clock tree built
     - the run named in the release note
   * - the bank's port budgets as the top sees them
     - ``sdc/llc_bank_budgets_MODE_CORNER.txt``
     - the partition budgets, one row for each port
     - the run named in the release note
   * - parasitics of each level and corner
     - ``spef/LEVEL_CORNER.spef``
     - flat timing of the slice in the chip
     - the run named in the release note
   * - bank abstract
     - ``abstract/llc_bank.lef``, ``abstract/llc_bank_CORNER.lib``
     - the views that the top is built and signed on
     - the run named in the release note
   * - slice abstract
     - ``abstract/llc_slice.lef``, ``abstract/llc_slice_CORNER.lib``
     - placement, routing and timing of the 64 slices in the chip
     - the run named in the release note
   * - scan description
     - ``scan/LEVEL_scan.txt``
     - each chain's ports, clock, length and flip-flop order, for test generation
     - the run named in the release note

The run named in the release note is ``release_1``: ``make handoff`` ran
once in it, from a clean checkout of commit 9e16ee3 and the final databases
that its ``make signoff`` built, and wrote and checked every view above
(``runs/release_1.rst``); the views are not committed.

The extraction rules hold one process model, and the three SPEF files of a
level carry the same parasitics. The Liberty views are written one corner
to a session, without the port drivers of the constraints, and count from
the clock pin without source latency. The slice's views are timed with the
bank's views of the same corner. The abstract LEF blocks every layer that
the level uses over its whole outline.

Open items
----------

``signoff/pending`` holds no item. The two items of release 1.0 that stood
there, the placement check and the n-well tap count, are faults of the
sign-off command at version 1.6d, not of the design; the layout of
``top_route_15`` avoids both, and the command is unchanged. Its placement
check stops on a fence member above row lines of the die that hold no row
(``tests/cases/placement_fence_row_gap``, ``make placement-reproduce``):
the channel between the banks now carries rows with no cell on those
lines. Its n-well item counts as taps only cells of a tap master that the
top itself places: 6,010 of the top's 7,263 taps are now of the banks'
master, so it counts the banks' own taps. The project's own placement
check, ``make signoff-placement``, still runs beside the item.

Beside it, two points stay open:

- The slice's views of ``top_route_15`` were written and checked by
  ``make handoff`` from the working build, not from a clean checkout; the
  views of release 1.0 are those of run ``release_1``.
- Slews on long M6 and M7 nets read up to about 10 % higher in the
  sign-off's extraction than in the flow's, which the own checks use; the
  worst data pin of the top reads 98.2 ps at SS in the sign-off's
  parasitics, against the limit of 100 ps.
