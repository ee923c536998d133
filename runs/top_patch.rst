Routed patch stage, clock groups on the routed parasitics, ring node trial
==========================================================================

The top's global route of 891c64d ended with 152 overflow, setup at -50.4 ps and
its clock groups spread over 29.2 ps at SS and 44.2 ps at FF on the global route's
parasitics (record "Clock trees rebuilt, throughput met, slice signed off again").
This record covers three things done for those figures: a flow stage that repairs
hold and setup on the routed database and routes only the nets it touched, a balance
of the top's clock groups on the routed parasitics by the flavour of their padding
buffers, and a trial at global route that moved the ring node's core side into the
hub. It also covers the top's detailed route of 891c64d.

Detailed route of the top
-------------------------

``make top-route`` on the global route of 891c64d (eight threads) was started with
the 152 overflow left in the hub's corner, to measure the route and to have a routed
database for the patch stage.

========== ============== ===================================== ====================
iteration  violations     time                                  memory
========== ============== ===================================== ====================
0          19,020         30 min                                21.4 GB peak
1          4,225          44 min                                22.9 GB
2          3,767 at 60%   killed at 6,325 s of the stage        22.9 GB
========== ============== ===================================== ====================

The kernel's OOM killer stopped it during iteration 2, while test sessions of the
patch stage ran beside it on the same machine (the last of them took 1.7 GB; the
others' peaks were not logged). The route was started again alone, with a watchdog
that stops any other OpenROAD session when less than 4 GB is free. The rerun repeated
the first run's counts exactly (eight threads) and went on:

========== ============== ========== ================
iteration  violations     time       memory (peak)
========== ============== ========== ================
0          19,020         34 min     21.6 GB
1          4,225          52 min     23.7 GB
2          3,506          35 min     23.7 GB
3          572            33 min     23.7 GB
4          292            19 min     23.7 GB
5          241            13 min     23.7 GB
========== ============== ========== ================

After iteration 5 the 241 violations were 88 shorts, 78 end-of-line keep-outs, 68
metal spacings and 16 cut spacings, most on M4 (100) and M3 (42). The count fell by
17% in the last iteration, with up to 58 more allowed, so the route could not end
within the session, and we stopped it during iteration 6 (224 at 30%) to free the
machine. No routed database of 891c64d exists. This bears out the rule to start the
detailed route only at zero overflow: the hub corner's 152 overflow became some
3,500 violations that took the router three more hours to bring to 241.

Patch stage
-----------

``5_patch.odb`` now stands between the detailed route and the swap ECO for a level
that sets ``LEVEL_PATCH`` (the top does, the slice does not, so the slice's signed-off
layout is unchanged). The stage extracts the routed database into a SPEF
(``flow/patch_extract.tcl``), then edits it with SS and FF loaded on that SPEF
(``flow/patch.tcl``): the level's own edits first, then setup repair by upsizing and
hold repair with a margin of 10 ps, legalization of the new and resized cells with
every other cell locked, and the wires of the nets whose pins changed destroyed. A
cell that only changed its threshold flavour keeps its wires, since the flavours share
the footprint and pins. ``flow/patch_route.tcl`` then routes only those nets in rounds
(``flow/patch_round.tcl``): every other net's wires, vias and patches are held as
special wires (``scripts/held_shapes.py``), the router runs a few iterations, and any
held net that a violation names is routed in the next round. The stage fails when
violations remain after the last round.

The stage rests on the probe of the last session (record "Clock trees rebuilt,
throughput met, slice signed off again", section "Routed ECO on the slice"). Tested by
hand on the slice's ``5_route.odb`` (layout of 0978f41) at a hold margin of 12 ps and
four threads:

=================================== =====================================================
step                                result
=================================== =====================================================
extraction                          23 s, 0.4 GB
edit                                195 hold buffers, 6 cells upsized, 402 nets to route;
                                    605 s (pin access about 7.5 min of it), 3.8 GB
route, round 1                      409 nets, 16 violations, 13 held nets added, 336 s
route, round 2                      422 nets, 0 violations, 310 s, 7.8 GB peak
other nets                          73,111 nets with identical wires, vias and patches
swap ECO, finish, sign-off          setup +5.6 ps at SS, hold +9.0 ps at FF (sign-off's
                                    slack item; +7.6 and +0.9 unpatched), LVS pass,
                                    DRC fail: 9 M2.S.6 and 12 M3.S.6 corner spacings
=================================== =====================================================

A first run found two faults that the scripts now handle: a net that lost its wire in
the edit without a pin change (the worst hold path at FF), and an upsized flop whose
new M2 lay on a held wire (an LVS short). Nets with metal inside a changed cell's
outline are now routed as well.

The DRC markers lie where a new wire or patch ends within 20 nm of a held wire's or
via's corner. The router applies the corner rule among its own wires but not against
the held special wires, and we found no option that makes it. After each round a
session of its own now runs the router's checker (``drt::check_drc``) on the round's
result, where every wire is an ordinary one again, in tiles of about 60 um (over the
whole slice at once it took 20.7 GB, a tile 5.9 GB). Each item between a routed net
and another net counts as a violation, and the other net joins the next round. On the
bad result above the checker found all 22 marker positions where a routed net meets a
held one, and on the unpatched route none with a routed net. A distance search of our
own on the DEF was tried first and dropped: it flagged 459 pairs on the unpatched
route, at corners that vanish once a wire and its via enclosure merge.

The same slice test then failed the stage, as it should, but showed that rounds which
each started again from the edited database and routed every listed net anew did not
converge (16 router violations and 70 items against held wires in round 1, 5 and 5 in
round 4). The rounds now work incrementally: from round 2 each round starts from the
previous one's result, holds every clean net with its new wires, and routes again
only the nets that a router violation or a checker item names. An item that was in
the route before the patch and comes back in exactly the same place is counted apart
("as before") and left alone, since two such items of the flow's own route came back
whenever their nets were routed again. On the same test:

======= ============ ================== ============== ============ ==========
round   nets routed  router violations  checker items  as before    time (s)
======= ============ ================== ============== ============ ==========
1       409          16                 71             0            536
2       120          1                  26             0            434
3       44           4                  23             1            290
4       30           5                  6              2            206
5       12           0                  4              2            191
6       6            1                  6              0            139
7       10           0                  4              0            145
8       8            0                  2              0            110
9       4            5                  7              0            110
10      5            2                  6              0            121
======= ============ ================== ============== ============ ==========

The route step took 2,391 s at 9.0 GB and failed after round 10. The last items sit in
one dense column of the MAC array (x about 55 um): corner spacings that the router does
not see against held wires, and one net's spacing to the supply straps on M3. Round 8's
database, taken through the swap ECO and finish by hand, passed sign-off's drc (59 of
294 windows sampled) and lvs, with setup +5.5 ps at SS after 23 swaps in the flow's own
report, and the 73,001 nets outside the patch kept their wires. That result does not
count, since the checker still reported 2 items in it.

So the stage does not yet converge. Until it does, the top takes it with its repairs
off (``PATCH_REPAIRS=0``): only the clock balance below, whose flavour swaps touch no
wire, so nothing is routed and the edited database goes on to the swap ECO. That path
was run on the top (next section). A round on the top, with the 3,591 nets of the test
edit below, held 38,275 nets and was still in its first router iteration after 12
minutes at 7.0 GB when it was stopped.

Clock groups on the routed parasitics
-------------------------------------

``flow/top/patch_clock.tcl`` is the top's own edit in the patch stage (review finding
C6). It groups every register by the root it hangs on, takes each group's median
arrival at SS and FF on the extracted SPEF (a slice pair's pins plus the slice's mean
register latency from its views), and changes the flavour of each group's padding
buffers (LVT, SLVT, RVT) until the groups meet one target at each corner. Each target
lies midway between the latest that the groups can reach with SLVT padding and the
earliest with RVT padding. A flavour swap moves no wire.

Tried on the only routed top there is, the layout of 4452c79 (``5_route_named.odb``,
whose padding was chosen on its placement estimate):

============ ========================= ========================= =====================
corner       before                    after 155 swaps           spread
============ ========================= ========================= =====================
SS           826.7 to 1,002.5 ps       842.9 to 954.6 ps         175.8 to 111.7 ps
FF           516.1 to 669.3 ps         536.5 to 657.9 ps         153.2 to 121.4 ps
============ ========================= ========================= =====================

On that layout the padding cannot go further: spine 0 and spine 3's side column are
late at both corners with SLVT padding, and the slice pairs early with RVT. The same
edit session then read setup -61.9 ps and hold -52.8 ps before its repairs, and
-5.7 ps and +10.0 ps after them (new wires on the estimate), with 2,009 hold buffers
and 41 upsized cells, 3,591 nets to route. The session took 721 s and 5.3 GB. Our
first route of those nets stopped at once on DRT-0155 because the test left out
``FLOW_TOP_LAYER=M7``, which make passes; with it, the round ran as described above. With ``PATCH_REPAIRS=0``, as the
top now runs the stage, the edit made the same 155 swaps and no other change in 118 s,
and the route step copied its database through unchanged.

Ring node's core side in the hub (trial)
----------------------------------------

The setup path of -50.4 ps at global route runs from the ring node's bus address
register to the configuration registers' read data. The ring node sits in the middle
channel west of spine 0, 290 um from the hub, and its bus registers take the read data
back one cycle later. About 230 ps of the path are wire buffers, and the ring group's
clock came 8.6 ps after the hub's. The trial moved every ring-node register on
``clk``, with each gate whose loads inside the node are only those registers (322
cells), into the hub's fence, and took the ring group out of the tree, so that those
registers hang on the hub's root. The handshake fields then cross the distance on the
``ring_clk`` paths, which the constraints bound to one period. It ran in a scratch
folder with the same stages (eight threads from the tree on).

======================= ===================== =====================
figure                  891c64d               trial
======================= ===================== =====================
setup at placement      -27.5 ps              +9.7 ps
setup after the tree    -33.8 ps              -30.4 ps
groups after the tree   15.1 ps SS, 27.1 FF   23.0 ps SS, 25.7 FF
setup at global route   -92.1 ps before       -89.5 ps before
                        repair, -50.4 after   repair, -23.8 after
TNS at global route     -1,009.4 ps           -128.0 ps
hold at global route    +14.8 ps              +0.8 ps
overflow                111, then 152         242, then 277
global route stage      3,696 s               4,528 s
======================= ===================== =====================

The worst path after the tree became the L2 port's skid valid into the arbiter's
reservation count, whose wire jumps a slice (200.9 ps on one wire buffer). The trial
gained setup but added a hot spot of about 117 overflow at the west end of the middle
channel, where the ring pins and spine 3's fill wires round slice 0 (the
``spine3_fill_knee`` buffers) turn into the channel. It was not adopted: its overflow
is worse, and the route of 891c64d had already run for 1.7 hours. The change stays as
a next step with that corner cleared.

Not done or not checked
-----------------------

- The top's detailed route of 891c64d was stopped with 241 violations, so nothing of
  the new top has been extracted, patched, timed on its SPEF or signed off.
- The patch stage's passing path has not been seen on any level, and its check
  session has not run on the top.
- The clock balance on the routed parasitics ran only on the layout of 4452c79.
- The ring node trial was judged at global route only.

Next
----

1. Clear the hub corner's overflow. On the global route of 891c64d, 73 of its
   entries lie at x = 428 to 448 um and y = 216 to 240 um, where spine 1's channel
   opens into the middle channel right under the notch's corner. The nets named there
   are mostly repair buffers' nets, spine 1's and spine 2's stage nets, and the L2
   port's nets that climb spine 1's channel to the arbiter in the hub (37 entries).
   Take up the ring node trial again in the same rebuild, with the middle channel's
   west end cleared. Then route, run the patch (clock balance), the swap ECO and
   finish, and sign off the top alone; then flat timing on both levels and
   ``make ir-hierarchy``. The top's constraints changed for review C11, so the top
   is rebuilt from its floorplan in any case.
2. Make the patch's rounds converge (keep the round with the fewest items, route
   every net near a spot that keeps coming back), then turn the top's repairs on.
