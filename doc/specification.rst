Slice specification
===================

``llc_slice`` is one of the 64 last-level cache slices of a long-life server
processor, 256 KB of the chip's 16 MB. Requests arrive from the mesh stop on
the west edge, one per cycle at most. Misses and dirty victims leave for the
memory-side agent on the east edge and fills come back from it. Sixteen
partition IDs share the 16 ways, and a way allocator rewrites each ID's way
mask at the end of every interval so that the IDs' estimated slowdowns stay
as even as the ways allow.

The slice is built on ASAP7 for 0.8 GHz at the slow corner (SS, 0.63 V,
100 C) and runs always-on for ten years, so every setup path carries an
aging derate and the idle power of the standard cells is held to 15% of
full load. The signals seen at the ports and registers are specified in
*Interface specification*, and the ports of the bank partition in *Bank
partition ports*.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``llc_slice``
   * - bank partition, hardened once
     - ``llc_bank``, instances ``u_bank0`` to ``u_bank3``
   * - clocks
     - ``clk`` (1.25 ns), ``pclk`` (10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (``clk`` domain), ``presetn`` (``pclk`` domain), active low
   * - timing modes
     - ``func``, ``func_aged``, ``shift``, ``shift_aged``
   * - sizing parameter
     - ``BANK_QUEUE_DEPTH``, 8 planned, 4 to 12 accepted, 4 chosen
   * - limits
     - ``signoff/llc_slice.limits.toml`` and ``signoff/llc_bank.limits.toml``, locked

Bank partition
--------------

A bank holds 64 sets of 16 ways, 64 KB. It contains a request queue of
``BANK_QUEUE_DEPTH`` entries, each holding a request and its write data, a
tag pipeline, a data pipeline with ECC, eight MSHRs, a fill buffer and one
FIFO of messages for the miss channel.

.. list-table:: Bank memories
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
   * - tags
     - ``fakeram7_64x256``
     - 3
     - row = set. Macro 0 holds the 32-bit tags of ways 0 to 7, macro 1 those of ways 8 to 15, macro 2 holds 16 bits for each way
   * - data
     - ``fakeram_256x128``
     - 16
     - way group ``g`` (ways 4g to 4g+3) uses macros 4g to 4g+3, macro 4g+k holds line bits [128k+127:128k], row = set x 4 + way[1:0]
   * - check bits
     - ``fakeram7_256x32``
     - 4
     - macro ``g`` holds the two 10-bit codes of each line of group ``g`` and its poison bit, in the row of its data

The 16 bits of a way in tag macro 2 are laid out as follows. The RRPV is not
covered by the tag code, because a flipped RRPV only changes a victim
choice.

.. list-table:: Way bits in tag macro 2
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - state: 0 invalid, 1 clean, 2 dirty, 3 waiting for a fill
   * - [5:2]
     - owner partition ID
   * - [12:6]
     - tag code, (45,38) over {owner, state, tag}
   * - [14:13]
     - RRPV
   * - [15]
     - reserved, written as zero

Check macro bits [9:0] hold the code of line bits [255:0], bits [19:10]
that of bits [511:256], and bit 20 the line's poison bit. Bits [31:21] are
written as zero and not read.

The macros have no write mask, so every tag update is a read-modify-write
of the whole row. The tag pipeline reads a set in one cycle and writes it in
the next, so each bank takes one lookup every two cycles, and the four banks
give two lookups a cycle against one request a cycle. The hit compare uses
the raw tag while the tag code is checked in parallel. A detected error
suppresses the write and starts the error handling of *Interface
specification*, section Errors.

A read that misses takes a victim within its way mask by SRRIP. A new line
is inserted at RRPV 2 and a hit sets 0. Ways waiting for a fill take no part
in the victim choice or the aging. The victim's tag is replaced at once and
marked as waiting, and an MSHR records the requester and the way. A dirty
victim is read from the data macros and sent ahead of the miss through the
bank's one FIFO, whose order is that of the lookups, and the miss merges and
the miss arbiter keep each bank's order. The fill writes the data macros,
takes a tag slot to mark the line clean, and answers the requester from the
fill buffer.

Hit pipeline
------------

Cycle 0 is the cycle of the ``mesh_req`` handshake. Hit data leaves in cycle
10, which is the limit.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - top ingress
     - request captured at the west edge
   * - 1
     - top ingress
     - header check, bank select, way-mask lookup, write data paired
   * - 2
     - top to bank
     - transfer register to the bank's input register
   * - 3
     - bank queue
     - oldest ready entry with no older entry for its line selected, tag macros read
   * - 4
     - tag pipeline
     - raw compare, victim choice, updated rows written, hit way registered
   * - 5
     - data pipeline
     - data and check macros of the hit group read
   * - 6
     - data pipeline
     - group select registered
   * - 7
     - data pipeline
     - syndrome and correction, bank response register
   * - 8
     - response merge
     - 2:1 choice of the bank's pair, merge output register beside the pair
   * - 9
     - return crossbar
     - band crossing, 3:1 choice, response register at the west edge
   * - 10
     - top egress
     - ``mesh_rsp_valid`` with data

The critical loop is cycle 4. It runs from the outputs of the three tag
macros through a 16-way compare, the victim choice and the row merge, back
to the same macros' write-data, enable and write-enable pins. The macros'
clock-to-output is 218 ps in their typical view, 269 ps with the slow-corner
derate of 1.236. The loop must close under the aging derate with at most
25% SLVT cells. The three tag macros face one logic column and the loop is
budgeted for about 85 um of wire.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ingress
     - request and write-data registers, header check, write pairing, bank steering, way-mask lookup, backpressure per bank
   * - response merges
     - ``u_rsp_merge_west`` (banks 0 and 2) and ``u_rsp_merge_east`` (banks 1 and 3), a skid for each bank, a 2:1 choice that alternates between the pair and an output register
   * - return crossbar
     - a skid for each response merge and round-robin 3:1 arbitration of the two merges and of REJECTED answers onto ``mesh_rsp``
   * - miss merges
     - ``u_miss_merge_west`` (banks 0 and 2) and ``u_miss_merge_east`` (banks 1 and 3), built like the response merges
   * - miss arbiter
     - a skid for each miss merge and alternating 2:1 arbitration of the two merges onto ``mem_miss``, adding the message count and the header code
   * - fill steering
     - checks the fill header and delivers the fill to the bank its miss ID names
   * - shadow tags
     - 16 sampled sets for each of 16 partition IDs, 16 entries in recency order, in four ``fakeram7_64x256`` (row = ID x 16 + sampled set)
   * - hit-position counters
     - a 32-bit counter for each ID and recency position in one ``fakeram7_256x32``
   * - miss tracker
     - the partition ID and issue time of each outstanding miss by miss ID, and each ID's outstanding-miss cycles, busy cycles and fills
   * - slowdown estimators
     - each interval, each ID's cost per miss and estimated extra stall
   * - way allocator
     - a sequencer that computes the next masks at each interval end
   * - APB registers
     - control, interval, masks, statistics, error logs and error injection, in the ``pclk`` domain

Each merge is placed beside its bank pair, so only one response bus and one
miss bus cross the band's midpoint. Every signal that crosses the band's
middle leaves a register and arrives at logic of one level before a
register.

A merge passes a bank's beat straight through while that bank's skid is
empty and holds it in the skid otherwise, and the bank's ready is registered
and low while its skid is full. The 2:1 choice comes from the merge's own
registers and the two bank valids, and the chosen beat is loaded into the
merge's output register (valid, bank bit and data). The register's bank bit
is also the bank that sent last. The channel from that register to the far
end is built like a bank port. The return crossbar and the miss arbiter hold
a one-entry skid for each merge that passes a beat straight through when
empty, and their ready to the merge is a register computed from their own
next state. The merge's output register is therefore freed by a registered
ready and never by a grant made across the band in the same cycle.

.. list-table::
   :header-rows: 1

   * - channel
     - crosses the band from a register
     - logic after the crossing, before a register
   * - response, merge to return crossbar
     - valid and 528 data bits from the merge's output register, ready from the crossbar's skid state
     - the crossbar's skid-or-direct select and the 3:1 choice among the two pairs and REJECTED answers, from its own last grant and the arriving valids, into ``mesh_rsp``. The ready goes into the merge's output and skid control
   * - miss, merge to miss arbiter
     - valid, bank bit and 561 message bits from the merge's output register, ready from the arbiter's skid state
     - the arbiter's skid-or-direct select, the message count and header code, and the 2:1 choice from its own last pair and the arriving valids, into ``mem_miss``. The ready goes into the merge's output and skid control

A beat that finds nothing waiting spends one cycle in the merge's output
register, so the return path from a bank's response register to the
``mesh_rsp`` register takes two cycles. A merge and a far-end skid pass the
beats of one bank in arrival order, so the merges and the miss arbiter keep
each bank's order.

The shadow-tag update is a second read-modify-write loop. The row of (ID,
set) is read, the partial tag is found at a recency position, and the
reordered row is written in the next cycle while the counter of that
position is read. The counter is written one cycle later. One sample is
taken every two cycles at most, and a sample that arrives while the loop is
busy is counted as dropped.

The allocator gives every active ID one way and then grants the free ways
in blocks. For each candidate ID it looks at every number of further ways
that are still free and takes the block with the best gain per way, so an
ID whose hits appear only after several more ways is not passed over. The
exact arithmetic is in *Interface specification*, section Way allocation.

Clocks, resets and scan
-----------------------

``clk`` enters at the middle of the north edge and runs down the north
channel on M7 to a root at the centre of the band, then on M6 along the band
to the four partition clock pins and the top's clock gates. ``pclk`` enters
beside it and runs on M6 and M7 through the north-edge buffer and the
channel's repeaters to the sixteen WAYMASK clock gates. In each partition
the trunk runs from the clock pin on M5 and M6 to the bank gate and to
every clock gate below it. Clock buffers and gates are LVT cells.
Leaf nets below the last gate may use any layer.

The latency budget is about 290 ps from the ``clk`` pin to a partition clock
pin and 300 ps inside the partition, against the limit of 595 ps. Insertion
delay is measured flat across the levels, from the ``clk`` pin to every
register and macro clock pin, at the slow corner without derates. Skew is
the spread of those arrivals at each corner, at most 100 ps.

The partition clock pins are not sinks of the top's tree. They are driven by
a trunk of ten LVT buffers (BUFx16f): one beside the ``clk`` pin, one in
each of the north channel's two repeater stations, one in the band's top
rows where the trunk enters the band (placed by the ECO closing stage),
one root buffer for each side at the band's middle, one halfway along each
side's leg and one between each side's two partition pins. The trunk's
nets in the band carry a rule of twice the width and spacing on M6 and
M7, which the global router plans with; the detailed router lays them
there at the least width and spacing.

The top's tree is built in two halves, west and east of the north channel,
and each half hangs from its side's last trunk buffer, next to the partition
pins, through a root buffer (BUFx16f) a quarter of the way from that buffer
to the half's branches. The trunk is then common to a bank's registers and the top's registers
on its side, and only the bank's own tree and the top's half stand apart.
Each half is brought level with the banks by BUFx6f buffers in front of it,
until the mean clock arrival at its registers is the side's partition pins
plus the bank's mean register latency. That latency is read from the routed
bank with its slow timing view, without derates, and written beside the view.
The two parts are built from the same LVT buffer family, so that they scale
alike between the corners.

Hold repair at both levels keeps 6 ps beyond the 8 ps hold uncertainty, for
the difference between hold timed on a partition's views or alone and hold
timed flat.

The bank gate stops the whole bank while its queue, pipelines, MSHRs and
FIFO are empty and no request or fill is arriving, which holds idle power
under 15% of full load. Register groups below it are gated by their load
enables, and each way group's data and check macros are clocked only when
that group is accessed. The bank's reset register and the bank gate's enable
logic run on the ungated clock, and every gate enable is forced on while the
local reset or a reset sweep is active. Where the top forces a gate open for a
reset, the forcing comes from a register that copies the synchronized reset,
so that a reset reaches no gate enable except on a clock edge. That copy ends
one edge after the reset, and a register behind such a gate that is not
written in that cycle loads its reset value again.

``rst_n`` is sampled by a plain two-stage synchronizer in the top, with no
asynchronous clear, and registered once more into each bank. Its assertion
and its release both reach the synchronous resets on clock edges only, two
edges after the pin changes and one edge later in the banks. ``presetn`` is
handled alike in the ``pclk`` domain. Until a falling pin has passed the
synchronizer, the logic keeps running, and the reset that follows clears
whatever it took in those edges. A reset of ``clk`` sweeps every tag,
shadow-tag and counter row. The configuration is held in the ``pclk`` domain
and crosses to ``clk`` by a toggle handshake through two-stage
synchronizers. Statistics and logs are read back through a second handshake
into one holding register. Both ends of each handshake are reset by either
reset, each side taking the other's reset through its own synchronizer.
After either reset ends, the whole configuration is sent again, so the
``clk`` domain always runs with what APB reads back. After ``rst_n`` the
ports stay closed and the first interval waits until the resend has
reached WAYMASK[15], the register sent last.

The minimum reset length of 50 ns follows from the slower clock. The
synchronized reset of each side of a handshake falls on the second edge of
its own clock after the pin falls, at most 2.5 ns after the fall on the
``clk`` side and at most 20 ns after it on the ``pclk`` side, and both rise
in the same order after the pin rises. A 50 ns reset therefore gives the
``pclk`` registers at least four reset edges and holds both ends of every
handshake in reset together for at least 31 ns, which contains three
``pclk`` edges. The ``clk`` logic sees about 40 reset edges, and its sweep
starts after the release.

Every flip-flop except those of the reset synchronizers is a scan flip-flop
(``SDFHx*``, which has only QN and no asynchronous reset), so the RTL uses
synchronous resets. Chains hold one clock each, are stitched by placement
and are about 500 flip-flops long. Clock gates are ``ICGx*`` cells with
their test enable on ``scan_en``. ``scan_mode`` holds the reset
synchronizers transparent in test. Their eight flip-flops are plain
``DFFHQN`` cells and stay out of the chains.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - pclk
     - slow corner (SS)
     - fast corner (FF)
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 5% OCV, late cell derate 1.124
     - 5% OCV, fresh
   * - ``func_aged``
     - 1.25 ns
     - 10 ns
     - as ``func``
     - 5% OCV, late clock-cell derate 1.092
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

The late cell derate of 1.124 is the 5% OCV times the 7% aging allowance
(1.05 x 1.07), and the clock-cell derate of 1.092 is 1.05 x 1.04. The
macros have a typical timing view only, so they take a further 10% on top of
the variation and aging that every cell carries: 1.236 late at the slow corner
(1.05 x 1.07 x 1.10), 1.155 late at the fast corner (1.05 x 1.10) and 0.855
early at both (0.95 x 0.90). Uncertainty is 30 ps for
setup on ``clk``, 300 ps on ``pclk`` and 8 ps for hold on both. Slew is
limited to 60 ps on clock nets and 100 ps on data nets. These derates and
limits are written at build time from the installed kit's cell lists.

Port budgets count from the mean clock arrival at the registers: 500 ps on
the west interfaces, 550 ps on the east and 4 ns on APB. Every partition
port is registered inside the partition, and the partition's constraints
give the top 60% of the period on each side (750 ps input and output
delay). Flat timing across both levels signs off the boundary.

Floorplan
---------

The top is near-square, 570 x 590 um. A horizontal band 140 um high runs
from the west edge to the east edge through the middle and holds the top's
own cells and its five macros. The four partitions sit two above
and two below it. The north ones face the band with their south edges and
the south ones are mirrored, so that every partition's pins face the band.
The two plain channels between the west and east partitions are 12 um wide.
They carry wires and, near the north and south edges, the input buffers and
first clock buffers for the north-edge ports, with tap cells placed by
script. The channels' other row lines carry rows that hold no cell, added
once the layout is filled.

The band's height is set by routing, because about 2,300 signals cross its
midpoint on M4 and M6 (the write and fill buses east and west, the response
and miss buses merged by half before they cross). The ingress, return
crossbar, west response merge and west miss merge are placed at the band's
west end, the miss arbiter, east response merge, east miss merge, fill
steering and miss tracker at its east end, and the shadow tags, estimators,
allocator and APB block in the middle under the north channel. The four
shadow-tag macros stand in one row at the band's mid-height, in two pairs
that face each other across a 44 um logic column, since each column takes
about 1,040 macro pins. The hit-position counters stand at the row's east
end with their pins towards the open band. The row closes M1 to M4 over
47 um of the band's height, and the band's 140 um leave room for the
crossing wires above and below it. The east
response merge puts 530 signals across the midpoint (528 data bits, its
valid and the crossbar's ready) and the west miss merge 564 (561 message
bits, the bank bit, valid and the arbiter's ready).

Each partition is about 280 x 225 um at a starting utilization of 54%,
counting cells and macros over the core. A strip about 50 um deep along the
pin edge holds the three tag macros, the four check macros (42 um high), the
queue, the tag pipeline and the ECC logic. The tag macros stand 2.7 um above
the pin edge, so that the bus pins under their pin edges can turn along it. Two tag macros face each other
across the tag logic column and the third stands beside the pair facing the
same column. The sixteen data macros stand above the strip in two rows of
84 um around four logic channels of about 30 um. Channel ``k`` is faced by
the four macros that hold quarter ``k`` of the line in each way group, so
each channel muxes 128 bits across the way groups and only 128 read bits and
128 write bits cross it.

.. list-table:: Partition size
   :header-rows: 1

   * - item
     - value
   * - data macro rows
     - 2 x 84 = 168 um
   * - strip
     - 46.8 um (tag macro height) plus about 3 um of halo
   * - height
     - 168 + 50 + halos, within 225 um
   * - width
     - 4 channels x (2 x 16.72 + 30) = 254 um, within 280 um
   * - macro area
     - 16 x 1404 + 3 x 1556 + 4 x 351 = 28,540 um2, 45% of the core

Partitions route on M1 to M6 and the top on M1 to M7.

Power
-----

The partitions' grids use M1 and M2 rails with M5 and M6 straps and have
their supply pins on M6. The band uses the same lower grid. The top's own
grid uses M7, M8 and M9. The M9 straps stand in ``VDD`` and ``VSS`` pairs,
1.6 um wide and 4.4 um apart, at a pitch of a sixth of the step between the
west and east partitions (48.456 um), so that the pairs centred on the
channel are also centred on both columns of partitions. M7 straps 0.288 um
wide run under every M9 strap and again halfway between the pairs, and a
``VDD`` and a ``VSS`` strap 0.544 um wide run 0.6 um either side of each
partition's centre line. M8 straps 1.132 um wide run at the partitions' pin
pitch of 5.4 um, each in the gap between two pin rows of its own net, so
that no M7-M8 cut lands on an M6-M7 cut. The grid reaches the M6 straps of
the partitions and the band where the M7 straps cross them, one via layer
at a time. The static IR-drop limit of 3% per rail is shared as 2.0% for
the top and 1.0% for each partition, because the drops of the two levels
add.

The drop assumes 2 mW for each ``fakeram_256x128`` or ``fakeram7_64x256`` and
1 mW for each ``fakeram7_256x32``. Sign-off adds this to the macros' own
clock-pin power from Liberty, about 2.15 mW for a macro clocked every cycle,
which is why the data and check macros are clocked by way group. The top is
fed at bump pads 16 um wide on the M9 straps, in rows 25 um apart that
alternate between the rails along each strap, so that each rail has a pad
every 50 um on each of its straps and both rails have pads near the straps'
ends.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - locked ceiling
   * - ``llc_bank``
     - 26,000
     - 52,000
   * - ``llc_slice``, own cells
     - 18,000
     - 36,000

The locked figures are twice the estimates because synthesis settings alone
move the count by half. ``BANK_QUEUE_DEPTH`` is the parameter that moves a
partition's size most, at about 600 flip-flops and 1,250 cells an entry.
With register groups gated by their load enables a bank synthesized to
28,624 cells at depth 4, 33,649 at depth 8 and 38,461 at depth 12, so depth
4 is the one nearest the estimate. It still takes one request a cycle in the
sustained workload.

The estimates counted the synthesized logic only. The routed slice holds
about 410,000 cells without fill and macros, where the first plan gave
about 122,000. The table counts them by the step that added them, from the
name prefix that each step gives its cells, in the databases of runs
``bank_route_6`` and ``top_route_7``.

.. list-table::
   :header-rows: 1

   * - cells
     - each ``llc_bank``
     - ``llc_slice``, own
     - slice (four banks and the top)
   * - synthesized logic
     - 27,865
     - 50,654
     - 162,114
   * - tap cells
     - 9,055
     - 7,263
     - 43,483
   * - timing-driven placement's rebuffers
     - 19,306
     - 30,570
     - 107,794
   * - slew, load and setup repair
     - 1,482
     - 37,522
     - 43,450
   * - port buffers
     - 1,528
     - 2,077
     - 8,189
   * - clock tree
     - 633
     - 1,327
     - 3,859
   * - hold repair
     - 5,384
     - 19,209
     - 40,745
   * - routed, in all
     - 65,253
     - 148,622
     - 409,634

The logic is over the estimates because the top holds the partitioning
block's statistics registers, which the register map calls for, and the
merge and copy registers of the band's buses, which the first plan did not
count. The bank at depth 4 is 7% over.
Every other row is layout. The taps follow the kit's tap spacing, which is
fixed. At the top, 6,010 of the 7,263 taps are of the banks' three-site
tap master, which the ECO closing stage puts in where a site beside a tap
is free, and the others of the kit's two-site master. The top's slew and load repair buffers the band's buses and the
channel nets, which run up to 570 um at 0.8 GHz under a 100 ps slew limit.
The placer's rebuffers are its own timing-driven repairs, which it keeps in
the netlist; a bank trial that kept them virtual ended the tree stage with
16% fewer cells but 33.7 ps of setup short, so they stay. The corrected
planned sizes are therefore about 29,000 synthesized and 65,000 routed cells
for each partition, and about 50,000 synthesized and 150,000 routed cells
for the top's own part. The sign-off's size check judges only the
synthesized netlist, at most 1.5 times the locked figure.

RTL freeze
----------

The RTL is frozen at commit ce62ec1. The freeze declared at d997f22 was
lifted for the reset synchronizers: their asynchronous clear let a falling
reset reach the synchronous reset logic in mid-cycle, which the crossing
check reports and no layout change can mend. The freeze declared at
39a4a49 was lifted for four faults found in release 1.0 (the lost fill,
the late header stop, the configuration after ``rst_n`` and the ``pclk``
trunk), three of which only the RTL can mend. Later changes to the design
are made in the layout flow, or as an ECO on the frozen design.
