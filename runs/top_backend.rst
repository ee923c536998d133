Top channels, clock tree and route
==================================

Runs on the slice views of 3eee2ee (the slice that signs off), eight threads for the
committed stages and four for the trials. Trials ran in scratch folders on the
placement named; "committed" rows ran through ``make top-final``.

Channels
--------

A global route of the run-5 placement (f2809d6) overflowed everywhere around spine 0
and along the middle channel west of the hub. Counting the nets that cross the
middle of slice 1 showed where the demand came from::

    267 nets along the south channel (the fill bus to spines 0 and 3)
    about 540 nets in the middle channel (spines 0 and 3, ring node, scan)

The middle channel's three horizontal layers hold about 500 tracks there. Three
things added to it:

- Spine 3's buses met the hub through the same stretch of the middle channel as
  spine 0's. Spine 3's stages on the hub side now stand on the hub's west edge, three
  quarters up the top row, so their wires reach spine 3 along the north strip.
- The ring node was spread by the placer along spine 0 and the middle channel (468
  of its cells in spine 0). It is now fenced in the south channel below the hub, and
  its register bus climbs to the hub on M7 over slice 2.
- The scan stitch swept each chain row by row across its share of the die, so stages
  of spines 1 and 2 at the same height were joined by wires straight across slices 3
  and 4, where the top has no horizontal layer (about 3,700 of the overflow marks of
  one trial). The top's chains are stitched again in 24 um columns.

The L2 pins were also spread to eight tracks, since the fill port's registers and
input buffers sit right behind them. Global route of trial placements, with the
flow's layer adjustments (0.45 on M2, 0.25 above) and eight congestion iterations:

=========================================== =========== =============
placement                                   overflow    note
=========================================== =========== =============
run 5 (f2809d6), adjustments 0.5, 5 rounds  166,439     for reference
fences and strip, before repair             14,827      no buffers yet
fences, strip, fanout repair (scratch)      19,498      spine 0 left
=========================================== =========== =============

The last trial held spine 3's stages at the hub's north-west corner, which pulled
the hub registers that feed them 200 um from their logic (WNS -164.9 ps at
placement). On the hub's west edge the committed placement has WNS -29.6 ps, TNS
-358 ps and hold +18.7 ps (placement estimate), against +31.7 ps for run 5.

Legalization
------------

The clock tree builder and repair put some buffers on the slices, up to 70 um from
the nearest row. With a legalizer window of 150 um a legalization took about ten
minutes, against ten seconds on a legal placement, and moved cells up to 105 um,
which added 3.5% of wire length at the first clock-tree trial and 27% after its
repair. ``flow/top/legalize.tcl`` moves such cells to the nearest slice edge first.
Placement took 2,230 s with it, against 3,191 s without.

Fanout repair at 24 had run only from the clock-tree stage on, where it inserted
5,885 buffers in 1,416 nets on the slices' area. Placement now repairs to the same
limit.

Clock tree
----------

The builder puts the slices' clock pins (with the top's 162 clock gates) on one tree
and the registers on another, and delays the register tree by the slices' insertion
delay from their Liberty (357 to 482 ps at SS). In the first trial the register root
had a chain of 25 BUFx12 (600 ps), because a slice pin hung at the end of a 240 ps
wire from a leaf cluster 420 um across. With macro clusters of 50 um the slice pins
and the registers came about 130 ps earlier. The leaf balancing used in the slice
stacked 2,901 delay buffers at leaf drivers in the spines and was dropped here.

Committed clock-tree stage (placement of 5f20e87, before the track fix below), after
repair at SS and FF::

    worst slack max -323.0
    tns max -37881.5
    worst slack min -111.0
    tns min -2172.5

Registers arrive between about 1,090 and 1,330 ps and the slice pins between 610
and 900 ps. The worst setup paths end on the enables of the hub's clock gates. The
gates sit on the early tree of the slice pins, about 350 ps ahead of the registers
that drive their enables, so every such path loses that skew. The worst hold paths
run from the slices' result outputs into spine 3's stages, and inside the share
adapter between gated and free registers. Hold repair stopped there, since more
delay broke setup.

Pin access
----------

The first global-route stage stopped in pin access::

    [ERROR DRT-0073] No access point for u_slice0/cfg_addr[0] (falconet_slice).

The same pin failed in all eight slices. The slices stood on the 0.27 um row grid,
which put their M4 pins, laid on the slice's own tracks, half a track off the top's
tracks. Moving the slices up by 24 nm in a trial cleared the bottom row, and removing
the grid's vias near the slice edges did not. ``flow/top/geometry.tcl`` now puts each
slice row on the 0.048 um track grid.

Rerun on the track grid
-----------------------

``make top-final top-handoff`` from the floorplan on, at 8 threads, after the track
fix (b86d0d1). Every channel passes the floorplan check
(south 11.904 um, middle 11.952 um, north strip 11.904 um, spines 11.988 um), and the
early sign-off on the placed DEF passes its five checks. Placement, at the slow
corner with placement parasitics::

    worst slack max -34.8
    tns max -120.7
    worst slack min 19.7

The clock-tree stage took 3,606 s and ended, after repair at SS and FF::

    worst slack max -582.4
    tns max -47519.0
    worst slack min -10.3
    tns min -20.5

Its repair steps printed, in order::

    setup repair      WNS -404.2 ps -> -68.6 ps, 578 -> 91 failing endpoints
    hold repair       7,422 endpoints, WNS -356.4 ps -> -282.2 ps, 283 buffers
                      (RSZ-0064: not all repaired within margin)
    flow/cts.tcl      setup repair starting again from WNS -1,140.7 ps

The slice clock pins came out between 571 ps (slice 6) and 895 ps (slices 0 and 1),
where the first tree, with clusters 420 um across, had them within 40 ps of each
other but 240 ps later. The worst hold endpoints are spine 3's stages that take the
results of slices 6 and 7, the earliest slices, about 320 ps too soon. The small
macro clusters thus traded the slices' common latency for skew between them, and
hold repair then broke setup inside the share adapter.

Clock tree by trunk and groups
------------------------------

``flow/top/clock_trunk.tcl`` replaces the builder's single call, on the placement of
b86d0d1. Each step was tried in a scratch session from ``3_place.odb`` (tree only, SS
arrivals with placement parasitics, about a minute each) before the stage ran:

- The slice pins and the spines' registers are taken off the clock before the
  builder runs, so that it builds only the hub's tree (under a root at the trunk's
  centre, in the middle channel at spine 1) and the south channel's (ring node, L2
  port, fill router, reset control). Its chain from the port to those roots is
  removed.
- A trunk of BUFx16f, one every 110 um at most, runs from the port up spine 1 to the
  centre, then west, east and down to the four spine nodes at the slice pins'
  height. At each node one BUFx12 drives the two slice pins and one roots the
  spine. Spine 3's hub-side stages on the hub's west edge get a root of their own.
- Each spine's registers hang on a fishbone: leaves of up to 20 registers by height,
  branches of up to eight leaves, per column. The builder, called a second time in
  one session, stopped with CTS-0065 on its delay tables.
- Every group is padded with BUFx4 in front of its root until all meet the latest:
  the hub, the south channel, each spine and column, and each slice pair at its pins
  plus the slice's insertion delay from its view (421.9 ps at SS). The first round
  counted 28 ps a buffer and came out short, later rounds used what each group's
  buffers gave (24.5 to 25.3 ps).
- The hub's clock gates are ICGx4 and drive up to 24 registers without the
  builder's two levels of buffers (128 of 162 gates). The builder's tree of gates
  and its tree of free registers are then padded against each other (two buffers
  on the gates' tree).
- The placer's fences are lifted before the tree. With them, the legalizer kept the
  hub's leaf buffers out of the hub slot and moved 57 of them 20 to 88 um; without
  them it moved nothing more than 8.8 um.
- The south branch leaves the hub's padding chain after 11 of its 14 buffers and
  gives up 11 of its own, which raised the clock reconvergence credit of the worst
  path from 7.1 to 59.8 ps. (Dropped with the later placement, below: it left the
  south channel late at FF.)

On the b86d0d1 placement (commit 7e8ff29), group arrivals after balancing, SS
(``reports/cts_groups.txt``): hub 865.1, south
868.3, spines 860.1 to 867.6, spine 3's hub-side column 868.1, slice pairs 860.4 to
867.6 ps (pins at about 440 ps plus 421.9). At FF the same groups lie between 528.9
and 579.8 ps. The stage (``make top-cts``) took 210 s, against 3,606 s before::

    before repair     worst slack max -0.8, min -31.2
    hold repair       667 and 18 buffers
    after repair      worst slack max -26.5   tns max -1,239.4
                      worst slack min   3.0   tns min 0.0

The worst setup paths run from the ring node's register bus in the south channel to
the configuration and invalidation registers in the hub: about 780 ps of data path,
most of it the bus's climb over slice 2, and 40 ps of derate beyond the clock path
the two share. ``report_clock_skew`` still reads 507 ps, between a spine register
and a slice clock pin, since it does not add the slice's insertion delay.

A trial global route of the tree before repair (clock non-default rules removed,
the flow's layer adjustments, four rounds, 93 s) overflowed by 24,609: 16,899 on
horizontal edges, in the south channel at the ring node's fence (x 280 to 350 um)
and at the L2 port and fill router (x 390 to 440 um), and 7,710 on vertical edges,
at both ends of spine 0 and at the middle channel by spine 1. With the rules left on,
the router dropped them net by net after each eight rounds and had not finished
after 50 minutes.

Placement trials for the route
------------------------------

A census of the overflowing edges of the trial above, following each net through its
buffers to the registers at both ends, found the fill bus in every hot spot: 255 of
its nets cross the south channel at the ring node's fence, 227 at the L2 port, and
about 250 climb each end of spine 0, which carries spine 3's fill bus beside its own
(spine 3's 266 fill stages stood at its bottom end, above spine 0). The trials below
ran the placement script in scratch folders from ``2_pdn.odb`` (eight threads, about
55 minutes each) and a global route of each placed database with the settings above
(four rounds, no clock tree yet):

=============================================== ========== ======== ===========
placement                                       overflow   WNS      TNS
=============================================== ========== ======== ===========
b86d0d1 (committed)                             22,772     -34.8    -121
spine 3's fill stages clustered in the middle   33,611     -75.2    -5,596
channel 20 um west of spine 0, ring fence
120 um long
spine 3's fill stages spread in bit order along 30,193     -34.1    -427
the middle channel west of spine 0
ring node fenced at its pins, in the south       21,646     -32.4    -84
channel's west end (60 um)
ring node fenced in the middle channel west of   9,910      -9.8     -9.8
spine 0 (committed)
=============================================== ========== ======== ===========

In the first trial the climb moved onto M7 over slice 0 as meant, but all of it
converged on the cluster and overflowed the top of slice 0, and the longer ring
fence put its cells where the ring wires arrive, which doubled the south channel's
overflow there. Both changes were dropped.

In the second trial spine 0's vertical overflow fell (the vertical total from 7,710
to 5,173), but the climb over slice 0 needs horizontal jogs there, where the top has
no horizontal layer, and the two-dimensional router counted each as overflow across
the slice, while M2 overflow rose from 10,191 to 17,856. It was dropped too. The
south channel's overflow at the ring node and the L2 port stayed in both trials.

The third trial moved the ring node to the west end of the south channel, at its
pins. The south channel's horizontal overflow went (horizontal total from 14,828 to
8,798), but the vertical rose from 7,944 to 12,848: a census of spine 0's ends found
about 65 nets of the ring node's register bus climbing spine 0 beside the two fill
buses. It is not committed, since the placement script would have said the bus
climbs over slice 2.

The fourth trial fenced the ring node in the middle channel west of spine 0, where
nothing else stands: overflow 9,910, WNS -9.8 ps, TNS -9.8 ps and hold +17.5 ps at
placement; ``make top-check-floorplan`` and ``make top-early`` (five checks) pass on
it. It is the committed placement (``flow/top/place.tcl`` of this record); the
stage's output is the trial's, made by the same script from the same inputs and
taken over into ``build/``, with its FF report and picture made by the stage's
commands.

Its clock-tree stage first left hold at -134.7 ps: the ring node, still counted
with the south channel, hung far out on the builder's south tree (746 ps against
906 ps at SS). It now has a root of its own on the trunk where the west branch
turns. The south branch's shared padding then left the south channel 40 ps late at
FF, and the L2 port's inputs (``l2_req_ready``, whose setup allows no delay) missed
hold by 76.7 ps; the south branch leaves the trunk beside the port again. The stage
then ended (203 s)::

    worst slack max -10.1   tns max -10.1    (fill bus into spine 3's stages)
    worst slack min  10.0   tns min 0.0      (4,415 and 11 hold buffers)

Groups at SS 852.7 (hub) to 876.1 ps (ring node), at FF 521.6 to 582.9 ps. A
four-round global route of this clock-tree database overflowed by 11,008 (7,993
horizontal, 3,010 vertical): on the north strip at the hub's west edge, at both ends
of spine 0 and in the middle channel at spine 1.

More rounds do not clear the overflow: a global route of the repaired clock-tree
database with 15 rounds (no non-default rules, twelve threads, 10 minutes) ended at
29,023, against 24,609 after four rounds on the tree before repair.

.. image:: falconet_tex_clock_tree.png

The clock tree of the latest committed clock-tree stage (the last row of "Routes inside
the bounding box", ``make top-clock-image`` on ``4_cts.odb``): the trunk
and the slice-pair drivers in black, the spines' fishbones in blue, the builder's
trees of the hub and the south channel in green; lines from leaf buffers to their
registers are left out.

Routes inside the bounding box
------------------------------

A census of the four-round trial above, net by net, found three kinds of wire that
overflowed (placement of d4d67c5, clock-tree database):

- Spine 3's stages on the hub side had been placed on the hub's west edge, but the
  legalizer moves every cell that is not in a fence's group out of it, and the
  hub's fence covered that edge. They stood in the north strip's corner above slice
  7, 55 um from where the placer had seen them, and the hub's wires to them climbed
  the west edge in one column.
- A wire between the hub's west edge and spine 3 at the same height has no route
  inside its own bounding box, since slice 7 lies between. The router took the
  detour along the north strip for few of them and overflowed the slice's corner.
- Repair buffers that the legalizer had moved off slice 6 into the die's west strip
  were joined to spine 3 by wires straight across the slice (the slices' scan ports
  to the test pins).

Spine 1 also ended under the notch, so its buses and spine 2's met the results at
the notch's corner in the middle channel: about 650 wires where 12 um hold some 420.

The global router gives the top no capacity over a slice at all. Its congestion
report gives every vertical edge over slice 0 a capacity of 0, and a trial that
climbed spine 3's fill bus over slice 0 put the climbs on M3 and M5, which the slice
blocks. Every top wire must therefore route in the channels, the spines, the strips
and the hub. The changes, each tried by placement and a four-round global route
(placed database, no clock tree) in scratch folders, on working copies of the scripts
between e1b8a6b and aa08320; the last row is the committed aa08320:

============================================================= ========== ======== =======
placement                                                     overflow   WNS      TNS
============================================================= ========== ======== =======
d4d67c5 (committed before)                                    9,910      -9.8     -9.8
notch at spine 1's east edge, request and result pins eight   5,069      -28.3    -28.3
tracks apart, north-strip buffers, no moves into the west
strip, spine 3's fill stages in the south channel west of
spine 0 with buffers above them in the middle channel
the same with the hub's fence 24 um off its west edge and the  60,018     +19.9    0
ring node's fence below those buffers
spine 3's fill bus split by pin height, the upper half by the  11,314     -29.0    -270.2
north strip, no climb over slice 0
the same with a buffer at the head of spine 1 for each wire    4,540      +33.5    0
of the upper half
the same with spine 1's hub-side stages inside the hub, and    3,255      +34.2    0
moves into the west strip allowed within 4 um
============================================================= ========== ======== =======

The last row is committed; its placement and clock-tree stage are the scratch runs
of the same scripts and inputs, taken over into ``build/``. The clock-tree stage took
175 s and ended::

    worst slack max  0.3    tns max 0.0
    worst slack min 10.0    tns min 0.0    (3,139 and 12 hold buffers)

Groups at SS 852.4 (hub) to 875.9 ps (ring node), at FF 520.7 to 580.4 ps (spine
3's column at the hub's west edge and in the north strip). A four-round global route
of it overflowed by 4,780 (3,085 horizontal, 1,687 vertical), in the hub's corner
above spine 1, where the request and result pins, spine 1's stages and spine 2's
buses meet, and at the L2 port, whose fence lies across the fill bus's path west.
``make top-check-floorplan`` and ``make top-early`` (five checks) pass on the
placement.

The flow's own global-route stage (``flow/global_route.tcl``: the same layer
adjustments, non-default rules on the clock nets, 50 rounds, eight threads) was run on
that clock-tree database in a scratch folder. It did not reach zero overflow in 50
rounds (1 h 50 min, the later rounds about 8 minutes each), then printed::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_south

and began 50 more rounds. It was stopped there, at round 18 of the second set.

A further trial held spine 1's hub-side stages 12 um west of spine 1 and 10 um into
the hub: its clock-tree database overflowed by 6,414, more at the L2 port and over
the foot of slice 2, and it was dropped.

Another held the L2 port in the lower half of the south channel, 80 um long instead
of 40 um across the whole channel, together with spine 1's stages as in the trial
above: 4,564 after the clock tree (setup +0.1 ps, hold +10.0 ps). The overflow moved
from the port to the foot of spine 1, where spine 1's fill stages, the upper half of
spine 3's fill bus and the L2 requests meet. It was not committed either.

In the split fill bus the spine 3 stages of each half sample the same fill data as
spine 0's and spine 1's stages in the same cycle. Taking spine 3's bits from those
stages in the RTL would leave one copy of the bus in the lower halves of spines 0 and
1, where two copies of 133 to 266 wires now run. A first version of that RTL, with
spine 3's first stage in a generate branch of its own, passed the bench (11 of 11),
but its synthesized netlist held 892 registers of the spines' down stages instead of
about 3,100. The cause was not found, and the change was not committed.

Shared fill stages
------------------

The synthesis script kept as a unit only the first parameterization of a module that
the top instantiates, and flattened the others into the top. There, registers with
equal inputs merge into one. The first RTL try above gave spine 3's stages the same
inputs as spine 0's and spine 1's, so they merged, which is where its 892 registers
came from. Each parameterization is now a unit of its own (``spine_stage``,
``spine_stage_1``, ``spine_stage_2`` at the top). The slice's netlist from the changed
script was compared with ``cmp`` against the one in ``build/`` and is byte for byte the
same, so the slice's later stages keep their inputs.

The spine stages now hold the fill fields (slot, beat and data, 264 bits) in a stage
unit of their own. Spine 3 has no first stage for them: its second stage takes them
from spine 0's first stage, which holds the same beat in the same cycle
(falconet-tex specification, section "Top"). The up bundle carries only the 11 result bits of
each FP16 channel that the slices drive, so that no stage samples a tied pin in a unit.
The spines hold 3,840 registers instead of 4,104. The bench passes 11 of 11 on this
RTL. Two mutants of the sharing, each rotating the shared bits by one place (first
with 131 bits from spine 1, then with all from spine 0), were built by hand and fail
the ``+test=workload`` run (2,519 and 1 failed checks).

Trials, each a placement and a four-round global route in ``build/`` or a scratch
folder (overflow placed, then after the clock-tree stage; setup and hold at SS and FF
after the clock-tree stage):

================================================================ ======== ======== ======== ======
trial                                                            placed   clock    setup    hold
                                                                          tree
================================================================ ======== ======== ======== ======
aa08320 (committed before)                                       3,255    4,780    +0.3     +10.0
spine 3's fill bits from spine 0 (133) and spine 1 (131); spine  5,250    7,933    -27.2    +10.0
1's bits west along the middle channel, a buffer at each end
all 264 from spine 0; the half with the higher pins round slice  1,194    2,675    -22.9    +10.0
0 by the south channel, west strip and middle channel, three
buffers each; L2 port fence in the channel's lower half, 80 um
the same with the fill router fenced behind its pins and the     3,681    not run
request pins 30 um above the notch's corner
the second with spine 3's valids at spine 0's foot, the half     1,484    2,631    +0.5     +10.0
with the lower pins round slice 0, buffers on chain hops round
the slices, spine 3's hub-side clock column hung on the trunk's
centre
the same with the L2 port fence 36 um long under its pins        1,502    2,488    +0.4     +4.3
the fourth with the reset control fenced at spine 0's foot, and  not run  not run  -2.1     -18.0
hold repair allowed the kit's delay cells
the fourth with buffer pairs for the loads that no L route from  984      2,147    +0.5     +10.0
their driver reaches (committed)
================================================================ ======== ======== ======== ======

The first trial filled the middle channel between spine 0 and the hub, which carries
spine 0's hub-side buses, the ring node's register bus and the slices' scan wires:
its cut at x = 225 um held 453 wires where some 420 fit. The second leaves the middle
channel at 338 and the north strip at 362, and spine 0 at 368 wires at y = 190 um. Its
overflow after the clock tree lay at the L2 port (978), where the fill bus to spines 0
and 3 passes the port and the fill router's cells, in the hub's corner above spine 1
(825), where the request pins start, spine 1's buses enter the hub and the results
leave it, and across slice 7 at y = 345 um (478). Two nets made the last: a scan hop
from the hub's west edge to spine 3 at heights where neither L route avoids the
slice, buffered by repair on the straight line across it, and the clock net of spine
3's hub-side column, whose root stood at spine 3's node. Its worst setup paths were
the fill valids of slices 6 and 7, which stood at spine 3's foot (-22.9 ps from the
fill router's drain logic), and the shared fill bits (-20.2 ps, 117 ps of clock skew
between spine 0's foot and spine 3). The third trial made the port and the corner
worse (850 and 507 placed, against 442 and 400), and was dropped.

In the fourth trial the crossing of slice 7 is gone, but the reset control, which
the placer put half-way up spine 1, took the wire from ring_rst_n straight across
slice 0 (422 after the clock tree). A check at the end of placement now lists every
driver and load that no L route joins off the slices. On the fourth trial it found the
reset wire and a branch of the scan enable's tree that crossed slice 7; the committed
placement carries such loads along a channel by a pair of buffers (two nets), and the
check then finds none.

The clock-tree stage's hold repair inserts about 6,300 buffers (6,278 instances that
hold repair named in e9855ce's clock-tree database; its log reports 4,929 and 8), 1,295
of them in the south channel at the L2 port, between the fill pins and their input buffers and ahead of
the fill router's and the spines' first fill stages. At FF the south channel's
registers take the clock up to 113 ps after the mean arrival from which the port
budgets count. Allowed the delay cells (HB1xp67 to HB4xp67), hold repair used far
fewer cells but stopped at -18.3 ps (RSZ-0064); that trial also fenced the reset
control at spine 0's foot, which spread the south channel's group, so the two
changes were not told apart, and both were dropped. The parallel trial of the request
pins 30 um up stopped in its placement, whose script was edited while it ran.

The committed placement (WNS +30.7 ps, hold +19.8 ps at SS) overflows by 984 in four
rounds; its clock-tree stage (186 s) ends at +0.5 ps setup and +10.0 ps hold, groups
at 923.6 to 948.0 ps (SS) and 566.7 to 613.6 ps (FF), and its four-round global route
overflows by 2,147: 1,012 at the L2 port, 871 in the hub's corner above spine 1 and 264
elsewhere.

Port and corner
---------------

Trials on e9855ce, each a placement, the clock-tree stage and a four-round global
route in a scratch folder (overflow placed, then after the clock tree; setup and hold
after the clock tree):

================================================================ ======== ======== ======== ======
trial                                                            placed   clock    setup    hold
                                                                          tree
================================================================ ======== ======== ======== ======
e9855ce (committed before)                                       984      2,147    +0.5     +10.0
spine 1's hub-side column 36 um wider                            979      2,147    +0.5     +10.0
the same with the fill pins 24 um east of the L2 request pins    381      803      +0.2     +7.5
spine 1's hub-side stages in a band 60 um long and 3 um high at  284      673      -4.0     -33.4
the hub's foot, on e9855ce's pins
both: the fill pins apart and the band (committed, 8f01516)      97       155      -9.3     +1.6
8f01516 with the request pins 30 um above the notch's corner      158      240      +1.2     -11.1
================================================================ ======== ======== ======== ======

The wider column changed nothing: the nearest free spot of a stage is searched by
distance, and a row up costs 0.27 um against a micron sideways, so the stages stacked
as before. With the fill pins apart from the L2 request pins, the fill router and its
hold buffers no longer share the channel under the fill bus with the L2 port: the
port's overflow fell from 1,012 to 56 after the clock tree, and the hub's corner kept
the rest (706). The band at the hub's foot spreads spine 1's buses over 60 um where
they enter the hub, and the corner fell to 104 after the clock tree; there the hold of
l2_req_ready into the L2 port's load selects missed by 33.4 ps, which repair could not
mend within the setup of the same paths (RSZ-0064).

With both changes the four-round global route overflows by 97 placed and by 155 after
the clock tree (53 horizontal and 54 vertical in the hub's corner, 44 at the L2 port).
The clock-tree stage ends at -9.3 ps setup (TNS -14.7 ps, from the request FIFO's read
pointer into the distributor's request register in the hub) and +1.6 ps hold. The
placement stage itself ends at -160.9 ps (TNS -1,110.5 ps) on the L2 request FIFO's
round trip between the arbiter in the hub and the L2 port in the south channel, which
the clock-tree stage's repair mends; the trial with the fill pins apart alone ended
its placement at -172.0 ps on the same path.

The flow's global-route stage on e9855ce's clock-tree database (50 rounds, eight
threads) had reached round 39 after 38 minutes when the placement above replaced it,
and was stopped there.

Starting the request pins 30 um above the notch's corner, as in the third trial above,
made the corner worse again (180 after the clock tree, against 107), and missed hold
by 11.1 ps; the pins stay at the corner.

The flow's global-route stage (``make top-global-route``: clock non-default rules on,
50 rounds, eight threads) then ran on 8f01516's clock-tree database in the build. It
did not reach zero overflow in 50 rounds, printed::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_south

ran 50 more, and stopped after 3,031 s with::

    Total         10170712       1751937           17.23%            25 / 19 / 328
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Of the 328, 284 lie in the hub's corner and at spine 1's top (199 horizontal, 85
vertical), where the clock trunk also climbs spine 1 under its non-default rule
(clktrunk_up_3 and clkspine1_branch5 are among the overflowing nets), and 38 at the L2
port. The four-round trial with the rules on gave 133 on the same database.

What followed
-------------

The route of this placement, its ECO, GDS, hand-off views and first whole sign-off
run are in the record "Top route and sign-off".

.. image:: falconet_tex_place.png

The placed top of this record (``make top-place``, reports/place.png): slices in blue, the
notch in dark blue, the hub's cells in the slot above slice 2 and spine 1.
