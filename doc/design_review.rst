Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, the fix
now in the specification and the test or run that covers it. Rows R15 to R18
came from a second review of the plan, and rows from R21 on from a review of
the scripts and records of the first full sign-off pass.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A read miss ages a way that waits for its fill to RRPV 3 and takes it, so two fills write one way and a later read returns the wrong line with GOOD status. Worst with one-way masks.
     - Ways waiting for a fill take no part in victim choice or aging. A request whose masked ways all wait stays in the queue until a fill to its set. The MSHR records the way.
     - tag-pipeline model; bench run ``pending_masks``
   * - R2
     - high
     - A WRITE miss was given only the fill path, so its line stayed pending, later requests filled the queue and the slice stopped. A WRITE with an empty mask had nowhere to go.
     - An allocating WRITE miss writes its data and marks the way dirty, with no MSHR. A WRITE with an empty mask goes to memory as WRITE with its data.
     - message model; bench run ``write_miss``
   * - R3
     - high
     - A dirty victim of line L is ready after a later READ of L has its miss ready, so memory serves the read first and the cache keeps stale data.
     - One FIFO per bank for miss-channel messages in lookup order, kept by the miss arbiter. The memory-side agent serves one line's messages in arrival order.
     - message model; bench run ``victim_order``
   * - R4
     - high
     - With synchronous resets below the bank gate, the gate closes one cycle into a reset, the tag sweep stops and the readies never rise.
     - The bank's reset register and gate enable logic run on the ungated clock, and every gate enable is forced on during reset and the sweeps.
     - four-state reset simulation (not yet run); bench runs ``reset_domains`` and ``random_start``
   * - R5
     - high
     - A double-bit tag error cannot be corrected, so the replayed request finds it again, takes every tag slot and stops the slice.
     - The way is written back invalid with a fresh code and logged, and the request or fill is replayed. An MSHR whose way was invalidated answers from its fill without storing it.
     - bench run ``ecc_tag``
   * - R6
     - high
     - A WRITE header with two flipped bits cannot be trusted, so every later write may be paired with the wrong data.
     - An uncorrectable request header stops both west input channels and is logged, and only ``rst_n`` clears the stop.
     - bench run ``header_stop``
   * - R7
     - medium
     - Each end of a toggle handshake was reset only by its own domain, so after one reset the configuration depended on the parity of earlier writes.
     - Both ends are reset by either reset through their own synchronizers, and the whole configuration is sent again after a reset.
     - bench runs ``reset_domains`` and ``reset_crossing``
   * - R8
     - medium
     - About 856 um of trunk to the farthest data macro costs about 508 ps with RVT buffers, and with two gate levels and a leaf stage about 645 ps against 595 ps.
     - LVT clock buffers and gates, and a budget of about 290 ps to a partition pin and 300 ps inside.
     - insertion-delay script on the routed levels, not yet run
   * - R9
     - medium
     - Stated macro power plus Liberty clock-pin power gives about 386 mW, 1.18 W/mm2 before logic, and one feed point a bump fails the top's 2.0% share.
     - Macro clocks are gated by way group, and the top is fed over 16 um bump pads on the M9 straps at a 50 um pitch.
     - sign-off ``ir`` at both levels, not yet run
   * - R10
     - medium
     - A 280 x 225 um partition cannot hold a column of four data macros and a check macro beyond the tag macros, and side by side leaves channels too narrow.
     - Check macros sit in the pin-side strip with the tag macros, and the data macros stand in two rows around four channels, one quarter of the line each.
     - partition global placement and the floorplan check
   * - R11
     - medium
     - Ranking IDs on fixed slowdowns gives every way to the first ID.
     - Every active ID first gets one way, and each grant lowers the grantee's projected stall.
     - reference-model allocation test; bench runs ``alloc_two`` and ``alloc_sixteen``
   * - R12
     - medium
     - APB inputs and both clocks travel about 225 um through an empty channel, and a BUFx4 gives about 128 ps of slew.
     - Input buffers and the first clock buffers stand in the north and south channels near the edge, with tap cells placed by script.
     - sign-off ``electrical`` at the top and the clock-slew script, not yet run
   * - R13
     - low
     - M2, M4, M6 and M8 all run horizontally, so M8 straps meet the partitions' M6 straps only by chance.
     - The band has the partitions' lower grid, and the top reaches the M6 straps by via stacks where M9 crosses them.
     - sign-off ``grid`` and ``ir`` at the top, not yet run
   * - R14
     - low
     - The locked cell ceilings are twice the estimates, so a partition sized for 26,000 could hold 78,000.
     - None to the limits, which are ceilings by design. ``BANK_QUEUE_DEPTH`` is set against the estimate and the floorplan check holds utilization.
     - cell count at first synthesis
   * - R15
     - high
     - Two bits of a dirty line's stored tag flip. The way is invalidated and the replayed READ fetches memory's older copy and answers GOOD, and so does every later reader. The state bits share the failed code, so the logged dirty flag cannot be trusted.
     - A set that loses a way to an uncorrectable tag error is marked, and until ``rst_n`` every READ miss in it goes out as READ_NOALLOC and is answered UNCORRECTABLE.
     - bench run ``ecc_tag``
   * - R16
     - medium
     - An ID whose hits appear only at recency position 4 never gains from one more way, so it is passed over and every free way goes to another ID.
     - The allocator evaluates every block of further free ways and grants the block with the best gain per way to the most slowed ID that gains.
     - reference-model allocation test; bench runs ``alloc_two`` and ``alloc_sixteen``
   * - R17
     - medium
     - A poisoned victim comes back from memory as a fill with no poison rule, is stored with a fresh code and answered GOOD, so a detected error becomes silent.
     - The fill header carries a poison bit. A poisoned fill is answered UNCORRECTABLE and stored with the poison bit in the check macro, and later hits answer UNCORRECTABLE until a WRITE replaces the line. A clean poisoned line leaves without a message, since memory's copy is already poisoned.
     - bench run ``ecc_data``
   * - R18
     - medium
     - After ``presetn`` alone the APB registers return to their defaults while the ``clk`` domain keeps the old masks.
     - The whole configuration is sent again after either reset, and ``presetn`` alone restores the default configuration.
     - bench runs ``reset_domains`` and ``reset_crossing``
   * - R19
     - high
     - Found by both protocol models. READ L1 takes way 0 of a set, READ L0 with a one-way mask finds way 0 pending and waits, and a later WRITE L0 with the full mask is picked as the oldest ready entry, takes way 1 and is answered ahead of the older READ, which then returns the WRITE's data.
     - A queue entry is ready only while no older entry holds its line, and a line counts as outstanding for any busy MSHR, READ_NOALLOC included.
     - both protocol models; bench run ``pending_masks``
   * - R20
     - high
     - Found at the top's first placement with its tree. Each bank pair's response and miss beats crossed the band's middle combinationally, from the bank's register through the merge's choice, across about 500 um, through the far end's choice into the output register, and the far end's taken came back in the same cycle. Setup missed by 586 ps on ``mesh_rsp_data`` and 708 ps on ``mem_miss_data``.
     - Every signal that crosses the band leaves a register. The merge loads an output register, and the crossbar and the miss arbiter take each pair's channel like a bank port, with a skid and a registered ready. The hit latency rises from 9 to 10 cycles, the limit.
     - bench run ``workload`` (hit latency, arbitration order, held miss channel); run ``top_route_1``
   * - R21
     - medium
     - The macros with a typical view only took a derate that replaced the global one, so the SRAMs carried 1.177 late at the slow corner where variation, aging and the view's margin give 1.236, and 0.90 and 1.10 at the fast corner where 0.855 and 1.155 follow. The tag loop read about 6 ps per 100 ps of macro delay better than its derivation.
     - The macros' factors multiply with the variation and aging factors (specification, Timing).
     - derate script; own derate check in every timing session
   * - R22
     - medium
     - The clock-trunk check counted a net as trunk only while it reached no register, so the bank's clock-pin net, which feeds the bank gate and the reset register, was left out of the listing and free of the layer rule, and at the top a tree net that drove a gate and one flop was skipped. The number of clock gates reached was never compared with the number of gates.
     - Every net on the clock path from the root to a partition clock pin or to any clock gate is trunk, whatever else it drives, and the check fails when it reaches fewer gates than stand on ``clk``.
     - trunk check and its bad inputs (a gate-and-flop net off the layers, a detached gate, a gate behind logic)
   * - R23
     - medium
     - The flat timing check timed setup only at the slow corner and hold only at the fast one, where the sign-off times both checks at both corners, and the derate check compared the timer's factors with values typed into it, so a change of the derate script would have gone unseen.
     - Every session of the flat slice and of the bank checks setup and hold in its mode and corner, and the derate check reads the factors it expects from the written derate files and shows the derated delay of every arc on the worst paths.
     - own timing checks and their bad inputs (hold at the slow corner, setup at the fast one, a session with no hold path, a cell without a timing view)
   * - R24
     - high
     - The top's tree hung off the clock pin behind the port's repeaters and a chain of up to 16 BUFx2, balanced against a typed-in bank latency, so about 310 ps of clock path on each side of every boundary path was not common and the derates cost about 55 ps on each. The bank's timing views were written without the extracted wires, so the top's repairs saw the banks' outputs up to 420 ps early, padded hold on paths that flat timing did not need, and flat setup missed by 115.5 ps in run top_route_4.
     - Each half of the top's tree hangs from its side's trunk buffer next to the partition pins and is balanced with the bank's tree cells against the latency that the bank's view session measures. The views read the extraction back before they are written.
     - runs top_route_5 onwards; own flat timing at both corners
   * - R25
     - high
     - The reset synchronizers cleared both stages asynchronously, so a falling ``rst_n`` or ``presetn`` reached the synchronous reset logic of about 2,000 registers and clock-gate enables in mid-cycle. The crossing check on the routed top reported presetn reaching the way-mask gates' enables and 1,982 more endpoints.
     - Both stages sample the pin with no asynchronous clear, so each reset takes effect and ends on the second edge of its domain's clock, and a transfer in the edges before that is cleared by the reset. The ``scan_mode`` bypass passes the pin through one kept gate, and the stages stay plain flip-flops outside the chains.
     - bench runs ``reset_domains``, ``reset_crossing`` and ``random_start`` (readies and valids judged from the fourth ``clk`` edge, ``apb_pready`` from the third ``pclk`` edge); crossing check item reset/rst_n
   * - R26
     - medium
     - The router's clock layer range applies only to clock nets that reach no register, and it counts a clock gate's clock pin as a register's, so every trunk net that drives a gate was routed as a signal on M2 to M4: 340 trunk segments in the bank and 201 at the top lay off their layers in runs bank_route_4 and top_route_4.
     - Every trunk net gets the trunk layers net by net before global routing, and trunk wire left below them away from pins is routed again with its neighbours after detailed routing.
     - own trunk check and make trunk-listing: 0 segments off at both levels (runs bank_route_6 and top_route_7)
   * - R27
     - high
     - The sign-off's drop analysis loads a hardened bank at one node joined to every one of the bank's M6 supply pins at the bank's centre line, so each pin's share runs along the 0.288 um pin strap to the nearest top M7 strap of its net, up to 7 um away on the 50 um pattern. The own check, which spreads a bank's current over its pins, missed this, and with M8 only every 50 um every pin's current also ran up to 25 um along a narrow M7 strap. A scratch analysis of the grid of run top_route_7 in the sign-off's way read 9.54% on VDD and 8.33% on VSS, and the own check 21.5% and 20.6%.
     - The M9 pairs stand at a sixth of the step between the bank columns, so that they centre on the channel and on both columns; M7 straps run under each M9 strap and halfway between the pairs, a VDD and a VSS M7 strap 0.6 um either side of each bank's centre line, and M8 straps at the banks' pin pitch beside every pin row. Bump rows alternate between the rails along each strap, so both rails have pads near the straps' ends. Scratch analyses of that grid on the layout of top_route_7 read 0.91% and 1.22% in the sign-off's way and 1.23% and 1.56% in the own check.
     - own drop check on the routed top; sign-off ir item with the bank's run in the same build folder
