Run tap_probe
=============

A probe of the pending item ``llc_slice:lvs:wells``, on 2026-12-25: does
the sign-off's lvs item find the banks' n-wells tapped when the top places
the same tap master as the banks? It was built in a scratch clone of commit
3cb44ef with one line added to the top's flow configuration, which was not
committed::

    export TAP_CELL_NAME = TAPCELL_WITH_FILLER_ASAP7_75t_R

The banks were those of run ``release_1`` (``bank_route_6``'s layout),
copied into the probe's build folder with their views, and were not built
again. The top was built from synthesis through detailed route at three
threads (the flow pins four), beside the top's release-bar sign-off run.
It is not a closed layout and was not meant to be one.

Layout
------

The tap stage placed the same count of taps as in ``release_1`` (7,263
components in the final DEF, all of the bank's master now), and the
detailed route ended with no violation. The placement came out differently
from ``top_route_9``'s: at global route the worst path ran from
``u_ingress.bank_req_valid[1]`` to ``u_bank1/req_valid`` with -194.6 ps of
slack, and before the post-route ECO the stage read setup -197.7 ps and
hold -146.2 ps at SS. Whether the tap master or the thread count moved the
placement was not separated.

The post-route ECO stage stopped with ``[ERROR ODB-0370] Attempt to
disconnect term A of dont_touch instance clk_trunk_east_root``: after its
first round, the two side roots of the partition trunk had 60.5 ps of slew
at their inputs, over the clock limit of 60 ps, and the stage's driver
strengthening takes the load pin of each pin over the limit off its net and
on again, which a dont-touch cell refuses. On the release layout no trunk
pin was over the limit, so the stage never met the case. This is a weakness
of the stage: it should leave the trunk's pins to the clock checks and list
them. It is not mended in the flow of release 1.0.

The final views were then written from the router's database without the
ECO (a probe-only target in the scratch clone), and the merged GDS put
through the sign-off command's lvs group alone:
``signoff run signoff/llc_slice.toml --only lvs --out build/signoff_lvs -j
2``, at version 1.6d.

Result
------

::

    PASS  lvs          7 of 7 items passed, 1457 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: llc_bank
            note: nothing fails under the pending row llc_slice:lvs:wells in signoff 1.6d: remove the row if its fault is mended

The wells item reads "0 n-wells reach no tap". The same item lists 7,248
n-wells on the release layout, whose banks hold the same taps in the same
GDS. So the item counts a bank's taps only when the top places their
master, as the pending row says, and a top that places the banks' tap
master avoids the fault. The release layout keeps the top's own tap master;
taking the banks' at the top needs a closure run of its own (the placement
and the ECO weakness above) and a new clean run, which did not fit in this
session.

Rows along the channel
----------------------

A second probe in the same scratch clone tried the design-side way round
the pending item ``llc_slice:placement:legal``, which the run record
``placement_reproduce`` traces to whole row lines of the die without a row
below a fence member. The top's tap stage drew channel rows on every line
from the die's south edge to its north edge outside the band (1,664 rows,
each with a tap at both ends), and kept cells out of the 1,520 rows outside
the edge and station zones, first with six hard placement blockages and
then, since the global placement put 173 cells over those blockages, with
24,320 fixed spacer cells (DECAPx10 and FILLER). Both forms failed the
detailed placement after global placement with ``Detailed placement
failed, 90 sites short``. The detailed placer's core area grew from
99,559 um2 to 333,452 um2 with the new rows, since the rows' outline now
covers the banks, and its utilization from 49.9% to 85.1%. After global
placement and repair, 144 cells of no fence lay over the spacer rows of
the channel, and 823 fence members in their zones. A detailed placement of
that database with a displacement bound of 400 um failed with the same 90
sites, so the bound is not the cause. The cause of the 90 missing sites
was not found in the time left, and the probe was stopped there. No layout of this form reached the sign-off's placement
item.

The ECO stage mended
--------------------

The stage's driver strengthening now leaves a pin on a dont-touch cell
where it is and lists it, since the partition trunk's buffers are
dont-touch and their slews are judged by the clock checks (commit
7625d4e). The stage was run again with that change on a copy of the
release run's routed database after fill, at four threads. It wrote the
same database byte for byte (SHA-1 of ``5_route.odb`` beginning
026c66733284957c, as in ``release_1``) and the same summary lines, since
neither strengthening round of the release layout met a dont-touch cell
(``0 pins left as they are`` in both). The probe layout's database that
stopped the stage was not kept, so the new branch has not run on a layout
that has such a pin.
