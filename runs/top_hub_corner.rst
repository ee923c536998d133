Hub corner: shift-path hold buffers, spread trials
===================================================

The top's global route of 891c64d left 152 overflow, most of it in the hub's corner
above spine 1 (x = 428 to 448 um, y = 216 to 240 um), and its detailed route did not
converge from there (record "Routed patch stage, clock groups on the routed
parasitics, ring node trial"). This record covers what was found in that corner, the
changes made for it, and two trials that were not adopted. The main of 063e121 had
reproduced the placement (-27.5 ps) and tree (-33.8 ps) of 891c64d exactly, so its
tree-stage database served as the reference.

What sits in the corner
-----------------------

Read from the tree-stage database (``4_cts.odb``) with an OpenROAD script, box
x = 400 to 460 um, y = 215 to 275 um:

- The hub's cells fill its lowest 28 um: 58% of the area in x = 400 to 444 um
  (the result merge's 1,855 cells and 519 of the request intake's), 48% west of it,
  6% over the rest of the hub.
- 1,663 of the tree stage's 5,199 hold buffers stand in the box. Following each
  buffer chain to its end pin: 1,272 of them end on a scan input (SI), 171 on a D
  pin, 222 on other cells (mostly the request ports' input buffers). Over the whole
  top, 3,001 hold buffers end on SI pins.
- The tree stage's report of its chain reorder (``scan_chains_cts.txt``) says why:
  chains 32 and 33 were "kept as stitched, repeaters after stage 90" and "after stage
  290", and chain 34 "has no flop at this level". ``flow/scan_reorder.tcl`` walks
  a chain from QN straight to the next SI, and placement's repair had put buffers on
  some hops, so none of the three ``clk`` chains (8,529 flops) was reordered by
  leaf. Neighbours in placement order hang on different leaves, and with 5% derates
  on about 450 ps of clock path the common-path credit is small, so each such shift
  path needed hold buffers.
- In the first global route's congestion report (``grt_congestion.rpt``, before
  repair), 134 overflow in all: 107 in the corner, 20 at the L2 port on the south
  edge, 7 at spine 0's foot. The nets named in the corner are repair and port buffer
  nets, spine 1's and spine 2's stage nets and the L2 port's nets.

The scan chains at the top, leaf by leaf
----------------------------------------

``flow/top/scan_hops.tcl`` (sourced by ``flow/top/clock_tree.tcl`` in place of the
shared reorder) walks each chain through buffers of any fanout. A buffer that serves
only the hop goes when the hop is stitched again; one that repair put there for other
loads too stays. The walk passes no inverter, since that would change a chain's
inversion, and the stage stops when a chain's end is not reached.

A first version (de3e32b) visited each leaf once over the whole chain. On the tree
stage it took the hold buffers from 4,595 to 1,951 (endpoints from 3,051 to 1,066)
and the hold buffers in the box from 1,663 to 508, with setup unchanged at -33.8 ps.
Its first global route showed 340 overflow, 239 of them one hop net, between
registers on either side of slice 7 at y = 350 um, routed straight across the slice,
where the top has no horizontal track (capacity 0). Placement stitches each chain up
one 24 um column and down the next so that no hop needs such a route.

The version that stays (2540a92) reorders by leaf only inside each run of a chain
within one 24 um column and keeps each run's first and last flop, so the hops
between columns are those that placement routed round the slices. Tested on a
tree-stage database whose chains were still in placement order: leaf changes over
the three ``clk`` chains fall from 4,429 to 1,044, and before any hold repair 108 shift
endpoints have negative hold slack at FF and 312 less than 10 ps (the whole-chain
order left 49 negative on the reference tree, and placement order 839 there). The
commit message of 2540a92 calls the 108, 49 and 839 "under 10 ps": the script that
counted them compared slack in ps with 10e-12, so it counted negative slacks only. In
the build:

======================== ================ ================ ================
figure                   891c64d / main   whole chain      column runs
                                          (de3e32b)        (2540a92)
======================== ================ ================ ================
hold endpoints repaired  3,051            1,066            1,133
hold buffers, tree stage 4,595            1,951            2,029
setup after the tree     -33.8 ps         -33.8 ps         -33.8 ps
first global route       134 overflow     340 (239 on one  110
                                          hop net)
======================== ================ ================ ================

The first global route's overflow splits into edges of gcells with some capacity
and edges of capacity 0 (gcells over a slice's edge or the notch, where a pin sits).
For 2540a92: 75 and 32. Of the 75, 48 lie in the hub's corner and 22 at the L2 port.

Spread trials (not adopted)
---------------------------

Two trials ran from the floorplan of 063e121 in folders of their own, with
eight threads, to see whether the hub's cells spread over more of its slot would
clear the corner:

- T1: global placement's target density 0.35 in place of 0.60 (the hub holds 2,889
  of the 3,573 um2 of cells that move there).
- T2: T1 and the ring node's core side in the hub (the trial of the record named
  above).

============================= ========== ========== ==========
figure                        main       T1         T2
============================= ========== ========== ==========
setup at placement            -27.5 ps   -79.7 ps   -84.0 ps
setup after the tree          -33.8 ps   -32.1 ps   -52.2 ps
hold buffers, tree stage      4,595      5,935      5,807
first global route overflow   134        425        581
============================= ========== ========== ==========

The worst placement paths of both trials run through the distributor's order FIFO
(256 entries since 8aa7c67), whose read mux and clock gates spread with the hub. The
overflow moved to the south channel at spine 0's foot and at the L2 port (x = 140 to
160 um and 420 to 460 um, y under 20 um), where the fill router's and the L2 port's
cells spread along the fill bus. Both runs were stopped in their global route's rip-up
rounds. This bears out the earlier row "top global route, 0.35" (453 overflow,
8aa7c67).

Hold margins at global route
----------------------------

The global-route stage of 2540a92 (``make top-global-route``, eight threads; run in a
folder of its own) found 3,775 endpoints under its 20 ps hold margin after the setup
repair. Read on that tree-stage database at FF (placement estimate), 3,198 shift paths
and 924 data paths had 10 to 20 ps of hold, most of the shift paths in the hub (request
intake 876, distributor 862, result merge 660, L2 arbiter 263). The 20 ps margin stands
for the groups' spread at FF once routed (hub into spine 1's first stage, layout of
4452c79). Shift paths now run mostly between flops of one leaf, whose clocks share
their path to the leaf, so that spread does not reach them.

``flow/top/global_route.tcl`` (1c098ef) therefore leaves the shift paths' hold checks
(CLK to SI) out of the first hold repair, which keeps 20 ps, and repairs them after it
with the tree stage's 10 ps. Both runs started from the same tree-stage database:

================================ ================== ==================
figure                           20 ps on every     20 ps on data,
                                 path (2540a92)     10 ps on shift
                                                    paths (1c098ef)
================================ ================== ==================
hold endpoints under the margin  3,775              851, then 47
hold buffers inserted            4 (RSZ-0064: not   163 + 1 (RSZ-0064
                                 all repaired)      in the first pass)
setup after the repairs          -55.7 ps           -27.2 ps
TNS after the repairs            -1,440.5 ps        -446.0 ps
hold after the repairs           +10.6 ps           +10.0 ps
overflow after the repairs       145 (73 on gcells  139 (74 on gcells
                                 with capacity)     with capacity)
stage time                       5,188 s            2,112 s
================================ ================== ==================

The overflow figures are sums over the stage's last congestion report
(``grt_congestion.rpt``). Of the 74 on gcells with capacity in 1c098ef, 47 lie in the
hub's corner (x = 420 to 460 um, y = 200 to 240 um) and 22 at the L2 port on the south
edge (x = 380 to 400 um). The other 65 lie on gcell edges of capacity 0 beside pins at
the notch's edges and at slice 2's and slice 3's edges next to spine 1, where the
router must reach a pin through a gcell that the obstruction covers.

The corner's overflow is therefore not the hold buffers' doing: with less than half the
tree stage's hold buffers and a quarter of global route's hold endpoints it stays at
about 100 in the corner. On the global route of 1c098ef, 1,360 nets have guides in the
zone x = 428 to 446 um, y = 214 to 235.5 um, where spine 1's channel opens under the
notch's corner (read from ``5_global.odb`` with an OpenROAD script, each net classed by
its driver and loads):

======================================================== =====
nets with guides in the zone                             count
======================================================== =====
spine 1's stages (its buses between the channel and the    630
hub's band above it)
request inputs and their hold chains                       198
result merge and the result outputs                        123
request intake and distributor                             115
repair and hold buffers between other units                 97
spine 2's stages (westbound along the middle channel)       91
L2 port and arbiter                                         54
slice pins of slices 2 and 3                                36
clock                                                       16
======================================================== =====

Spine 1's channel is 12 um wide, the only way its buses have into the hub, since the
top has no horizontal track over slice 2. At its mouth those 630 nets turn west into
the middle channel toward the band at the hub's foot (x = 384 to 444 um), across the
request pins' and result pins' wires at the notch's corner.

The request ports' buffers
--------------------------

Of the 198 request nets in that zone, every one runs through the request port's input
buffer, which stood in the channel row under the notch (x = 446 um, y = 231 um on the
tree-stage database; 98 buffers), not beside its pin on the notch's west edge. The
buffers that ``buffer_ports`` adds belong to no group, and the legalizer keeps a cell of
no group out of every fence, so it moved them out of the hub's fence to the nearest
row outside it. Each request wire then ran from its pin round the notch's corner to its
buffer and back up into the hub, and the hold chains that the request inputs need
(about 50 ps at FF, the 5% derates on the reference register's clock path) stood on
both sides of the corner.

A first try (scratch, eight threads, from the floorplan of 1c098ef) let every cell of
no group that stood inside a fence before each legalization join that fence's group:
1,438 cells joined the hub's at the first legalization. The hub's foot then held a
diamond of displaced cells in the layout picture and setup at placement fell to
-216.4 ps (TNS -713.7 ps), through the distributor's order FIFO. That run was stopped
after placement. The change that stays (``flow/top/place.tcl``) puts only the request
ports' 98 buffers into the hub's group.

Run from placement with that change (6344ab2; in a folder of its own, eight threads,
then taken over into the build):

============================== ================ ================
figure                         1c098ef          6344ab2
============================== ================ ================
setup at placement             -27.5 ps         -27.5 ps
setup after the tree           -33.8 ps         -33.7 ps
hold buffers, tree stage       2,029            2,354
first global route overflow    110 (48 in the   33 (none in the
                               hub's corner)    hub's corner)
hold endpoints at global route 851, then 47     685, then 37
hold buffers at global route   164              543
setup after the repairs        -27.2 ps         +0.3 ps
TNS after the repairs          -446.0 ps        0
hold after the repairs         +10.0 ps         +10.0 ps
overflow after the repairs     139              31
stage time (global route)      2,112 s          1,442 s
============================== ================ ================

Placement of 6344ab2 (the flow's placement picture, ``reports/place.png``; slices in
light blue, the hub's cells at the foot of its slot above slice 2, the notch in dark
blue):

.. image:: falconet_tex_place_6344ab2.png

Global-route overflow after the repairs, drawn by ``scripts/congestion_map.tcl`` from
each stage's last congestion report (red: gcell edges with capacity, orange: edges of
capacity 0 beside pins; a square grows with the overflow). Before, 1c098ef:

.. image:: falconet_tex_congestion_1c098ef.png

After, 6344ab2:

.. image:: falconet_tex_congestion_6344ab2.png

The 31 left lie at the L2 port on the south edge (22, x = 360 to 400 um), at spine
0's foot (5, three of them on gcells of capacity 0) and at the middle channel's west
end (1). The hub's corner is clear. With setup met and the overflow that low, the
detailed route was started on this database.

Detailed route of 1c098ef (stopped)
-----------------------------------

The detailed route had been started on the global route of 1c098ef (139 overflow)
while the change above ran. Its violations after iterations 0, 1 and 2 were 17,467,
3,662 and 3,081 (19,020, 4,225 and 3,506 on 891c64d), about 50 minutes an iteration at
eight threads. It was stopped in iteration 3 once the global route of 6344ab2 was in
hand.

Detailed route of 6344ab2 (stopped)
-----------------------------------

``make top-route`` on the global route of 6344ab2 (31 overflow, eight threads) was
started at once:

========== ================ ================ ================
iteration  891c64d (152)    1c098ef (139)    6344ab2 (31)
========== ================ ================ ================
0          19,020           17,467           17,465
1          4,225            3,662            3,333
2          3,506            3,081            stopped
========== ================ ================ ================

Iteration 0 took about 46 minutes with pin access, iteration 1 about 54. The first
iteration's count hardly depends on the corner, so most of those violations lie
elsewhere and are cleared by the later iterations; the corner shows from iteration 1
on. The route was stopped 10% into iteration 2, so that the session could end with its
landing checks run; at that pace it could not have ended within the session. No
routed database of the new top exists. The global route of 6344ab2 stays in the build,
and the detailed route starts from it.

Detailed route of 6344ab2, second start (stopped)
-------------------------------------------------

``make top-route`` was later started again on the same global route (eight threads),
with the build's hashes unchanged. The first two iterations repeated the
stopped run's counts exactly. The router's log names its later iterations "guides
tiles" (8 to 11) and "stubborn tiles" (12 on):

=========== ============== ====================== =====================
iteration   violations     minutes, after the     kind
                           iteration's start
=========== ============== ====================== =====================
0           17,465         30 (pin access before) optimization
1           3,333          41                     optimization
2           2,782          29                     optimization
3           445            23                     optimization
4           192            15                     optimization
5           132            12                     optimization
6           111            11                     optimization
7           100            9                      optimization
8           88             5                      guides tiles
9           88             5                      guides tiles
10          86             5                      guides tiles
11          86             5                      guides tiles
12          63 at 50%      about 50 so far        stubborn tiles
=========== ============== ====================== =====================

From iteration 7 on the count fell by a few a round, and the first stubborn-tiles
iteration ran about ten minutes for each tenth of the die. The peak memory was 21.8
GB. At that pace the route could not have ended, been finished and been signed off
within the session, so we stopped it four hours in, to run the tree stage
and global route of the later tree changes on the machine instead (record "Fill port
group, ring clock leaves and the L2 port's overflow"). The router writes its violation
report only at its end, so where the last 63 lay is not known. Most of the 31 overflow
of this global route lay at the L2 port, which the later changes clear.

Not done
--------

- The new top has not been routed, patched, finished or signed off, and flat timing
  has not run on it.
- The L2 port's 22 overflow on the south edge lie where the fill bus passes the strap
  columns at x = 383.6, 388.7 and 394.4 um, one or two over capacity on each gcell
  edge; they were not worked on.
- The scan shift simulation ran on the global-route database of 6344ab2 only (its
  nets renamed by ``flow/top/net_names.tcl`` into a scratch copy, ``make scan-sim-top
  SCAN_TOP_DB=... DFT_DIR=...``, with the routed slice's netlist in every slice): all
  36 chains pass, the top's chains 32 to 34 at 2,872 flops each and 35 at 172. It has
  not run on a routed top with the new order.

