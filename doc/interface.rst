Interface specification
=======================

The slice ``llc_slice`` is one shared last-level cache slice of 256 KB. It
holds 4096 lines of 64 bytes in four banks of 64 sets and 16 ways. A line
address is physical address bits [45:6]. Bank ``b`` holds the lines whose
line address bits [1:0] equal ``b``, bits [7:2] give the set within the bank
and bits [39:8] give the 32-bit tag.

Every channel below is a valid/ready channel. A beat transfers in a cycle in
which both ``valid`` and ``ready`` are high at the rising edge of ``clk``.
Once ``valid`` is high it stays high, with its data unchanged, until the beat
transfers. ``ready`` may change at any time and may depend on ``valid``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, active low
   * - ``mesh_req_valid``, ``mesh_req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - request handshake
   * - ``mesh_req_data``
     - in
     - 80
     - ``clk``
     - request header
   * - ``mesh_wr_valid``, ``mesh_wr_ready``
     - in, out
     - 1, 1
     - ``clk``
     - write-data handshake
   * - ``mesh_wr_data``
     - in
     - 512
     - ``clk``
     - one line of write data
   * - ``mesh_rsp_valid``, ``mesh_rsp_ready``
     - out, in
     - 1, 1
     - ``clk``
     - response handshake
   * - ``mesh_rsp_data``
     - out
     - 528
     - ``clk``
     - response
   * - ``mem_miss_valid``, ``mem_miss_ready``
     - out, in
     - 1, 1
     - ``clk``
     - miss and victim handshake
   * - ``mem_miss_data``
     - out
     - 576
     - ``clk``
     - miss-channel message
   * - ``mem_fill_valid``, ``mem_fill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - fill handshake
   * - ``mem_fill_data``
     - in
     - 528
     - ``clk``
     - fill
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 76, 76
     - ``clk``, ``pclk``
     - scan chains, 16 for each bank and 12 for the top's own registers

In functional operation ``scan_en`` and ``scan_mode`` are 0.

Check codes
-----------

Every check code of the slice is one extended Hamming (SEC-DED) code built
by the same rule for ``K`` data bits and ``R`` check bits.

Data bit ``i`` is given the position ``p(i)``, the ``i``-th integer, counting
from 0, of the sequence 3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, ... of
integers that are not powers of two. Check bit ``j`` for ``j`` from 0 to
``R-2`` is the XOR of the data bits whose position has bit ``j`` set. Check
bit ``R-1`` is the XOR of all data bits and of check bits 0 to ``R-2``.

On reading, the syndrome ``s`` is the ``R-1``-bit XOR of the recomputed and
the stored check bits 0 to ``R-2``, and ``q`` is the XOR of every stored data
and check bit.

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``s``
     - outcome
   * - 0
     - 0
     - no error
   * - 1
     - 0
     - single error in check bit ``R-1``, corrected
   * - 1
     - a power of two, ``2^j``
     - single error in check bit ``j``, corrected
   * - 1
     - equal to ``p(i)`` for a data bit ``i``
     - single error in data bit ``i``, corrected
   * - 1
     - any other value
     - uncorrectable
   * - 0
     - not 0
     - uncorrectable (double error)

.. list-table::
   :header-rows: 1

   * - code
     - K
     - R
     - protects
   * - request header
     - 72
     - 8
     - ``mesh_req_data[71:0]``
   * - miss header
     - 57
     - 7
     - ``mem_miss_data[56:0]``
   * - fill header
     - 11
     - 5
     - ``mem_fill_data[522:512]``
   * - tag
     - 38
     - 7
     - tag, state and owner of one way
   * - half line
     - 256
     - 10
     - 256 bits of stored line data

Request
-------

.. list-table:: ``mesh_req_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [39:0]
     - line address
     - physical address bits [45:6]
   * - [41:40]
     - opcode
     - 0 READ, 1 WRITE, 2 and 3 are answered with the status REJECTED
   * - [45:42]
     - partition ID
     - selects the way mask and the statistics
   * - [59:46]
     - transaction ID
     - returned in the response
   * - [71:60]
     - node ID
     - the requester, recorded in the request error log
   * - [79:72]
     - check bits
     - request header code over [71:0]

A READ returns the line. A WRITE replaces the whole line with one beat of
``mesh_wr_data``. WRITE requests and write-data beats are paired in order:
the ``n``-th WRITE accepted takes the ``n``-th write-data beat. A beat may
transfer before, with or after its header. The slice takes at most two
beats ahead of their WRITE headers, so the mesh stop must not hold a header
back until a later beat is taken. A REJECTED request takes no write-data
beat.

A request header with a single-bit error is corrected and served. A request
header with an uncorrectable error is not served and gets no response. The
slice then holds ``mesh_req_ready`` and ``mesh_wr_ready`` low until
``rst_n``, because it can no longer tell which write beat belongs to which
WRITE. Both readies are low from the second cycle after the bad header
transferred, also where it waits behind an older request, and requests and
beats taken in the cycle between are discarded with no response. Every request taken before the bad header is
answered, except a WRITE whose write-data beat had not transferred, which
waits for a beat that can no longer come and gets no response. The raw 80 bits are kept in the header error log.

The slice accepts one request in every cycle when no bank is busy.

Response
--------

.. list-table:: ``mesh_rsp_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [511:0]
     - data
     - the line for a READ, zero for a WRITE or REJECTED
   * - [513:512]
     - status
     - 0 GOOD, 1 CORRECTED, 2 UNCORRECTABLE, 3 REJECTED
   * - [527:514]
     - transaction ID
     - from the request

Every served request gets exactly one response. Responses to requests for
different lines may return in any order. Responses to requests for one line
return in the order the requests were accepted, and each READ returns the
data of the latest WRITE to that line accepted before it, or the memory's
copy where there was none.

A READ hit leaves ``mesh_rsp_valid`` high 10 cycles after the cycle in which
its request transferred, when no other request or fill uses its bank or the
return path and ``mesh_rsp_ready`` is high. This is also the limit.

CORRECTED means that one bit of the stored line was corrected on the way
out. The stored copy keeps its error until the line is written again.
UNCORRECTABLE means that the data returned cannot be trusted, and is given
for a double-bit error in the stored line, a fill that carries the poison
bit, a miss whose fill did not come in time (see the section on fills), a
line stored from either, and a read miss in a set that has lost a dirty
line (see the section on errors).

Miss channel
------------

The miss channel carries every message for memory: read misses, dirty
victims and writes that are not allocated.

.. list-table:: ``mem_miss_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [39:0]
     - line address
     - the line
   * - [41:40]
     - kind
     - 0 READ, 1 VICTIM, 2 WRITE, 3 READ_NOALLOC
   * - [42]
     - poison
     - VICTIM only: the line had an uncorrectable data error
   * - [48:43]
     - miss ID
     - READ and READ_NOALLOC: bits [5:4] bank, [3:1] MSHR, [0] generation; zero for VICTIM and WRITE
   * - [52:49]
     - partition ID
     - the requester, or the owner of a victim
   * - [56:53]
     - sequence
     - the bank's message count modulo 16, counted from 0 after ``rst_n``
   * - [63:57]
     - check bits
     - miss header code over [56:0]
   * - [575:64]
     - data
     - VICTIM and WRITE: the line; zero for READ and READ_NOALLOC

READ and READ_NOALLOC ask for a fill with the same miss ID. VICTIM and WRITE
ask memory to store the data and get no answer.

The messages of one bank leave in the order of the lookups that made them,
with a dirty victim ahead of the read miss whose lookup evicted it. The
memory-side agent must serve the messages for one line in the order it
receives them. It must also be reset whenever ``rst_n`` is asserted.

Fill
----

.. list-table:: ``mem_fill_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [511:0]
     - data
     - the line
   * - [517:512]
     - miss ID
     - from the READ or READ_NOALLOC message
   * - [518]
     - poison
     - memory holds the line poisoned or could not read it
   * - [522:519]
     - partition ID
     - from the READ or READ_NOALLOC message
   * - [527:523]
     - check bits
     - fill header code over [522:512]

A fill whose header has a single-bit error is corrected and served. A fill
whose header is uncorrectable, whose miss ID is not outstanding (its MSHR is
free or its generation bit differs) or whose partition ID differs from that
of the miss, is accepted, dropped and recorded in the fill error log.

A miss whose fill has not been passed to its bank 131,072 to 196,608
``clk`` cycles after its READ or READ_NOALLOC message transferred is ended
as if its fill had arrived with poison set and zero data. The wait is
counted in steps of 65,536 cycles by a count that starts from zero at
``rst_n`` and advances in every cycle in which a miss waits, and a miss
ends at the third step after its message. Its request is
answered UNCORRECTABLE, a READ stores its line poisoned, and its MSHR and
line are released, so a fill lost to an uncorrectable header or a partition
ID that differs holds neither for longer. A fill that arrives for that miss
afterwards is dropped as not outstanding if its MSHR is free or holds the
other generation, and is otherwise taken for the newer miss.

Order and collisions
--------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line
     - served in acceptance order
   * - a request to a line whose fill is outstanding, READ_NOALLOC included
     - waits in its bank and is served after the fill, in order
   * - a request to a line for which an older request waits in its bank
     - waits behind it and is served after it, in order
   * - requests to different lines of one bank
     - order free, a request may pass one that waits
   * - requests to different banks
     - order free
   * - a READ miss that evicts a dirty line of the same set
     - VICTIM leaves ahead of the READ
   * - a READ or WRITE of a line just evicted dirty
     - its READ leaves after the VICTIM on the miss channel
   * - responses of several banks waiting at once
     - within each pair of banks (0 and 2, 1 and 3) the bank that did not send last goes first, bank 0 or 1 after ``rst_n``. The pair of banks 0 and 2, the pair of banks 1 and 3 and REJECTED answers then take ``mesh_rsp`` in round robin in that order, starting after ``rst_n`` with banks 0 and 2
   * - miss-channel messages of several banks waiting at once
     - within each pair the bank that did not send last goes first, bank 0 or 1 after ``rst_n``, and the two pairs then alternate on ``mem_miss``, starting after ``rst_n`` with banks 0 and 2
   * - a REJECTED request and a served request to one line
     - order free
   * - a fill and a request in one bank in one cycle
     - the fill goes first

Cache behaviour
---------------

Each partition ID has a 16-bit way mask. A lookup hits in any way whose tag
matches and whose state is clean or dirty, whichever mask owns it.

A READ that hits returns the line and sets the way's re-reference value
(RRPV) to 0. A WRITE that hits writes the line, marks it dirty and sets the
RRPV to 0.

A request that misses with a non-empty mask takes a victim way among the
ways of its mask that are not waiting for a fill. The victim is the
lowest-numbered such way that is invalid, else the lowest-numbered one at
RRPV 3. If none is at 3, every such way ages by 3 minus the largest RRPV
among them, and the victim is then the lowest-numbered way at 3. A dirty
victim is sent as VICTIM. The new line is inserted at RRPV 2 with the
requester as its owner.

- A READ miss marks the way as waiting for its fill and sends READ. When
  the fill arrives the line is stored clean (or poisoned, see below) and the
  response is sent.
- A WRITE miss writes the line at once, marks it dirty and answers GOOD.
- A READ whose mask is empty, or whose set has lost a dirty line, sends
  READ_NOALLOC and is answered from its fill without storing it.
- A WRITE whose mask is empty sends WRITE with its data and answers GOOD.
- A request whose masked ways are all waiting for fills, or that finds no
  free MSHR, waits in its bank until a fill to its set, or any fill, ends.

Each bank has eight MSHRs and a request queue of ``BANK_QUEUE_DEPTH`` (4)
entries.

Errors
------

Stored tags and lines are checked on every read.

.. list-table::
   :header-rows: 1

   * - error
     - action
   * - single-bit tag error
     - the corrected row is written back, the request or fill is replayed, the tag error log is written
   * - uncorrectable tag error
     - the way is written back invalid with a fresh code, the tag error log is written with the set and way, the set is marked as having lost a dirty line, the request or fill is replayed
   * - single-bit data error
     - CORRECTED, the data error log is written
   * - uncorrectable data error on a hit
     - UNCORRECTABLE, the data error log is written
   * - uncorrectable data error on a dirty victim
     - VICTIM with poison set
   * - fill with poison set
     - UNCORRECTABLE, the line is stored clean with its poison bit set, and later hits answer UNCORRECTABLE until a WRITE replaces the line. Its eviction sends no message, because memory's copy is already poisoned
   * - MSHR whose way was invalidated by a tag error
     - its fill answers the requester with GOOD, or UNCORRECTABLE if the fill is poisoned, and is not stored
   * - miss whose fill is not passed to its bank within the bound of the section on fills
     - ended as by a fill with poison set and zero data

Every uncorrectable tag error marks its set, whatever the state read,
because the state bits share the failed code. A marked set answers every
later READ miss with UNCORRECTABLE through READ_NOALLOC until ``rst_n``,
because the lost line may have been newer than memory's copy. Hits and
WRITEs in that set are served normally.

APB registers
-------------

Registers are 32 bits wide. Reads of an address not listed return zero with
``apb_pslverr`` high and no wait, and so do writes to a read-only or
unlisted address, which change nothing. An access may start in the first
``pclk`` cycle after ``presetn`` is released. ``apb_pready`` is high in the access phase of every
write and of reads of CTRL, INTERVAL, WAYMASK and INJECT. Reads of the
registers kept in the ``clk`` domain (STATUS, the statistics and the logs)
hold ``apb_pready`` low until the value has crossed, which takes at most 12
wait cycles. A write reaches the ``clk`` domain within 200 ``pclk`` cycles,
the time of a full resend of the configuration after a reset. Writes to WAYMASK while ``ALLOC_EN`` is 1 are stored and take
effect when ``ALLOC_EN`` is cleared.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] ``ALLOC_EN``, the way allocator rewrites the masks at each interval end
   * - 0x004
     - INTERVAL
     - RW
     - 0x000F4240
     - [23:0] interval length in ``clk`` cycles, values below 8192 act as 8192
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] sweep done and, after ``rst_n``, the configuration sent again, [1] request header stop, [2] error injection armed
   * - 0x040 + 4i
     - WAYMASK[i]
     - RW
     - 0xFFFF
     - [15:0] way mask of partition ID ``i`` for when ``ALLOC_EN`` is 0
   * - 0x080 + 4i
     - ACTIVEMASK[i]
     - RO
     - 0xFFFF
     - [15:0] way mask in use for partition ID ``i``
   * - 0x100 + 32i
     - HITS[i]
     - RO
     - 0
     - [23:0] hits of ID ``i`` in the last completed interval
   * - 0x104 + 32i
     - MISSES[i]
     - RO
     - 0
     - [23:0] misses of ID ``i`` in the last completed interval
   * - 0x108 + 32i
     - BUSY[i]
     - RO
     - 0
     - [23:0] cycles with at least one miss of ID ``i`` outstanding
   * - 0x10C + 32i
     - OUTSTANDING[i]
     - RO
     - 0
     - [31:0] sum over cycles of the misses of ID ``i`` outstanding, saturating
   * - 0x110 + 32i
     - FILLS[i]
     - RO
     - 0
     - [23:0] fills of ID ``i`` that ended a miss
   * - 0x114 + 32i
     - SAMPLES[i]
     - RO
     - 0
     - [23:0] sampled accesses of ID ``i`` that the shadow tags took, dropped ones excluded
   * - 0x118 + 32i
     - STALL[i]
     - RO
     - 0
     - [31:0] estimated extra stall cycles of ID ``i``, saturating
   * - 0x11C + 32i
     - SHADOWHITS[i]
     - RO
     - 0
     - [23:0] sampled hits of ID ``i`` at all 16 recency positions
   * - 0x300
     - TAGERR
     - RO
     - 0
     - [0] valid, [1] uncorrectable, [3:2] bank, [9:4] set, [13:10] way, [31:16] count of tag errors, saturating
   * - 0x304
     - DATAERR
     - RO
     - 0
     - [0] valid, [1] uncorrectable, [3:2] bank, [9:4] set, [13:10] way, [14] half, [31:16] count of data errors, saturating
   * - 0x308
     - FILLERR
     - RO
     - 0
     - [0] valid, [2:1] cause (0 header, 1 not outstanding, 2 partition ID), [8:3] miss ID as received, corrected where the header code corrects it, [31:16] count, saturating. A fill for a miss that the wait bound has ended counts as not outstanding unless a newer miss of the same MSHR and generation waits, and the ending itself is not recorded
   * - 0x30C
     - REQERR
     - RO
     - 0
     - [0] valid, [1] uncorrectable header, [13:2] node ID, [27:14] transaction ID
   * - 0x310, 0x314, 0x318
     - HDRLOG0 to HDRLOG2
     - RO
     - 0
     - raw request header bits [31:0], [63:32] and [79:64] in [15:0] of the uncorrectable header
   * - 0x31C
     - DROPS
     - RO
     - 0
     - [23:0] sampled requests dropped while the shadow-tag loop was busy, saturating
   * - 0x320
     - INJECT
     - RW
     - 0
     - [0] tag, [1] data, [3:2] bank, [4] double, [13:5] bit A, [22:14] bit B

The statistics registers hold the values of the last completed interval.
A miss is outstanding from the transfer of its READ or READ_NOALLOC on
``mem_miss`` until a fill with its miss ID and partition ID is passed to its
bank. DROPS counts since ``rst_n``.
The logs hold the latest event of their kind and are cleared only by
``rst_n``. REQERR records the latest request answered REJECTED, or the
request header found uncorrectable, whichever came last.

A write to INJECT with bit 0 or 1 set arms one error for the chosen bank.
With both bits set, one tag error and one data error are armed. For bit 0,
the next tag row write of that bank that updates a way (a hit, an allocation
or a stored fill) flips bit A, and with ``double`` also bit B, of the 45-bit
word {check, owner, state, tag} of that way. Lookups that update no way
leave the error armed. For bit 1, the next data write of that bank flips the
same bits of the 266-bit word {check, data} of the lower half of the line. A
bit B equal to bit A flips that bit once. Bits past the word's width are not
flipped. A later arming of a bank that is still armed replaces its bit
settings, which its tag and data errors share. ``rst_n`` disarms every
error, and the resend after it arms only an INJECT write that had not
started to cross by edge 2 of ``pclk`` after ``rst_n`` falls. STATUS bit 2
is high until the error has been written.

Way allocation
--------------

Each interval is ``INTERVAL`` cycles of ``clk``, and the first starts when
the ports open after ``rst_n``. At its end the statistics are copied and
cleared, and with ``ALLOC_EN`` at 1 the allocator computes new masks, which
take effect within 8192 cycles. With ``ALLOC_EN`` at 1 the masks in use
change only at interval ends. A write to INTERVAL applies to the interval
in progress, which ends at once if it is already longer.

Every served READ and WRITE is offered to the shadow tags as it leaves the
ingress, two cycles after its request transferred, or later while its bank
holds it back. They sample the sets whose line address bits [7:4] are zero, 16 of
the slice's 256 sets, one sample per two cycles at most. A sample that
arrives while the loop is busy waits in a one-entry slot. A sample that
arrives while the loop and the slot are both busy, or in the pass after an
interval end that reads and clears the hit-position counters (at most 4096
cycles), is dropped and counted in DROPS. Samples offered at least four cycles apart
outside that pass are never dropped. For each partition
ID and sampled set they hold 16 entries of a valid bit and line address bits
[22:8] in recency order. A sampled access that matches the entry at
recency position ``p`` counts one hit at ``p`` for its ID and moves the entry
to position 0. A sampled access that matches nothing inserts its entry at
position 0 and drops the last. ``h[i][p]`` is the hit count of ID ``i`` at
``p`` in the interval, and ``H[i](w)`` the sum of ``h[i][p]`` for ``p`` below
``w``.

For each ID ``i`` the allocator computes:

- the cost of a miss ``c[i] = floor(BUSY[i] / FILLS[i])``, 0 where FILLS is 0,
  saturated to 65535;
- the projected stall with ``w`` ways, ``S[i](w) = c[i] * (H[i](16) - H[i](w))``;
- STALL[i] as ``c[i] * max(0, MISSES[i] - 16 * (SAMPLES[i] - H[i](16)))``.

An ID is active when HITS plus MISSES is not zero. Every active ID first gets
one way, in order of ID, while ways are left. Then, while ways are free, a
candidate is an active ID for which some ``k`` up to the free count gives
``H[i](w[i]+k) > H[i](w[i])``. The candidate with the largest ``S[i](w[i])``
(the lowest ID on a tie) gets the ``k`` that gives the largest
``(H[i](w[i]+k) - H[i](w[i])) / k`` (the smallest ``k`` on a tie). When no
candidate is left, the ways still free go to the active ID with the largest
``S[i](w[i])`` (lowest ID on a tie). The masks are then contiguous: ID 0
takes ways 0 to ``w[0]-1``, the next active ID the following ``w`` ways, and
an ID that is not active gets an empty mask. With no active ID the masks do
not change.

Resets
------

``rst_n`` and ``presetn`` are asynchronous to both clocks. Inside the slice
each pin is sampled by a two-stage synchronizer in every domain that it
resets, so it is asserted and released on that domain's clock edges. Each
may be asserted alone. Each must stay low for at least 50 ns (5 cycles of
``pclk``).

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - clears every ``clk`` register, invalidates every tag, shadow tag and hit-position counter by a sweep of all rows, empties the queues and MSHRs, clears statistics and logs. The APB registers keep their values and are sent again to the ``clk`` domain. ``mesh_req_ready``, ``mesh_wr_ready`` and ``mem_fill_ready`` stay low until the sweep has ended and the configuration has arrived, at most 200 ``pclk`` cycles after the release of ``rst_n``, or of ``presetn`` where that is later, so no request is looked up under another configuration than the one APB reads back.
   * - ``presetn``
     - returns the APB registers to their reset values and aborts an APB access in progress. The ``clk`` domain keeps its state and, once the reset ends, takes the default configuration. Since ``ALLOC_EN`` returns to 1, the masks in use then hold until the next interval end.
   * - both
     - both effects

The latency of each reset is counted in rising edges of the clock named,
edge 1 being the first edge after the pin changes. A pin change that meets
an edge may be taken at that edge or at the next one. The numbers hold for
the fall and the rise alike. Registers take their reset values from the edge
given after the fall, and run again from the same edge after the rise.

.. list-table::
   :header-rows: 1

   * - reset
     - logic
     - clock
     - registers in reset from edge
     - seen at the ports
   * - ``rst_n``
     - top
     - ``clk``
     - 3
     - ``mesh_req_ready``, ``mesh_wr_ready``, ``mem_fill_ready``, ``mesh_rsp_valid`` and ``mem_miss_valid`` low after edge 3
   * - ``rst_n``
     - banks
     - ``clk``
     - 4
     - none
   * - ``rst_n``
     - ``pclk`` ends of the handshakes
     - ``pclk``
     - 3
     - reads of ``clk`` registers that start after edge 2 answered with zero
   * - ``presetn``
     - APB registers
     - ``pclk``
     - 3
     - ``apb_pready`` low after edge 2
   * - ``presetn``
     - ``clk`` ends of the handshakes
     - ``clk``
     - 3
     - none

A transfer made before a reset has taken effect is made normally, and the
reset then clears it. On the ``clk`` ports a handshake on edge 1 or 2 after
``rst_n`` falls is taken by logic that is not yet in reset, and one on edge
3 meets the registers as they take their reset values. Requests, write beats
and fills transferred on edges 1 to 3 get no response and leave no visible
state, because the reset empties the queues and MSHRs and the sweep
invalidates every tag. A response or miss message offered on those edges is
complete and belongs to a request from before the reset, and whether it is
taken has no effect inside the slice. After edge 3 every ready and valid of
the ``clk`` ports is low until the reset ends.

On APB an access phase that ends with ``apb_pready`` on edge 1 or 2 after
``presetn`` falls completes normally, and a write made then is undone when
the registers take their reset values. From edge 2 after the fall to edge 2
after the rise ``apb_pready`` stays low, so an access in progress then is
aborted and must be made again after the reset.

An APB write made while ``rst_n`` is low takes effect after the sweep. A
read of a ``clk`` register that starts after edge 2 of ``pclk`` after
``rst_n`` falls returns zero with no wait. A read that started earlier
returns its value if the value reached the ``pclk`` side by that edge, and
zero otherwise. With ``scan_mode`` at 1 the synchronizers are bypassed, and
every latency in the table is two edges shorter.

Test
----

With ``scan_mode`` at 1 the reset synchronizers pass ``rst_n`` and
``presetn`` straight through, and with ``scan_en`` at 1 every clock gate is
open and the chains shift on the rising edge. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. Each chain holds registers of one clock.
The chains are stitched by placement and listed by the flow.
