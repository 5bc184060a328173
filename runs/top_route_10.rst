Run top_route_10
================

The first top with the four repairs of the lost fill, the late header stop,
the configuration after ``rst_n`` and the ``pclk`` trunk, at commit
21e9955 (RTL) with the wait table of each miss in the fill steering, on the
bank of run ``bank_route_6``. The build folder was empty at the start, on a
new machine. The bank's flow came out as in ``bank_route_6``: its placed
database, final DEF and netlist have the SHA-1 sums that ``release_1``
lists. The top was not closed, and its layout is replaced by that of run
``top_route_11``.

Thread count
------------

The top's stages ran on six threads (``TOP_NUM_CORES``). The same stages
on four threads, in a second build folder, wrote the same placed and
global-route databases (SHA-1 ``b9611d3c9f50`` and ``794e4ea6ec7a``), so
the thread count does not move this placement, and that run was stopped
at detailed route.

Results
-------

Placement took 262 s, the tree 113 s, global route 92 s and detailed
route 921 s with no violation. Global route ended with no overflow, and
its report read setup -129.7 ps at SS with the derates, on the miss
channel from ``u_miss_merge_west`` to ``u_miss_arbiter``. The routed
layout read +29.2 ps before the ECO stage and +15.0 ps after it. The ECO
stage left pins over the slew limit::

    eco slew round_1 slow: 159 pins over, 0 of them scan enables, worst 267.7 ps at load_slew91040/A
    eco slew strengthen_2 slow: 79 pins over, 0 of them scan enables, worst 282.1 ps at rebuffer17751/A
    eco summary setup_func_slow: 29.2 -> 15.0 ps
    eco summary hold_func_aged_fast: 3.6 -> 7.3 ps

The nets of the pins left have their drivers at x 230 to 241 um and their
loads at x 315 to 323 um in the band's middle (y 277 to 300 um), over the
shadow-tag macros, where no buffer can stand: 130 to 190 um of wire for
about 80 um between the pins, with 10 to 36 um of it on M2 to M4, and
BUFx12f to BUFx24 drivers. They are bits of the miss channel from
``u_miss_merge_west`` to ``u_miss_arbiter``, of the response path from
``u_rsp_merge_east`` to ``u_return_xbar`` and of the shadow-tag macros'
inputs. In ``top_route_9`` three such nets were left after the first
round.

A variant of the ECO stage that also held those nets to M5 and above
(commit c609af4, taken back in the next commit) left 100 pins after the
first strengthening round, against 112 without it, and 8,835 router
violations after the second, and was stopped.

The sign-off's size group failed on this netlist: 54,969 cells, buffers
and ties aside, against the limit of 54,000 (50,080 in ``release_1``).
Synthesis of variants of the RTL put the wait table of the fill steering
at about 5,200 cells (55,487 against 50,250 without it), 566 of them for
the zero data of the made fill. The table was then dropped for a step
stamp on each entry of the miss tracker, whose table already holds every
outstanding miss, which gave 51,697 cells (run ``top_route_11``).

The own checks that ran on this layout before it was replaced: SLVT share
10.9%, 15.0% and 12.5%, hold-cell area 5.90% and 8.40%, floorplan
figures, placement legality, scan shift and the clock trunk, all passing;
the trunk check now walks from ``clk`` and ``pclk``::

    clock_trunk llc_slice clocks clk,pclk layers M6-M7 gates_reached 152 of 152 off_segments 0 unrouted_nets 0 PASS

The four-state reset check of the top failed there on its old limit of
300 cycles, since the readies now also wait for the resend of the
configuration, and passed with the new limit (readies high after 464
cycles). The sign-off run of this layout was stopped after its size group.
