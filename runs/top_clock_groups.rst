Fill port group, ring clock leaves and the L2 port's overflow
=============================================================

The global route of 6344ab2 left 31 overflow, 22 of them at the L2 port on the south
edge, and review findings C2 (the fill port's registers in the south clock group) and
C5 (the ring clock's leaf buffers) were open. This record covers the cause of each,
the tree-stage changes that followed (e8c9b3a, 93b626e), two runs of the tree stage
and global route on the placement of 6344ab2, which stayed as it was, and a placement
trial for spine 0's foot that was not kept. All runs used four threads, where main's
stages used eight. Trial 1 had an earlier state of the same scripts, without the fill
port's offset at FF, the chains behind branch buffers and the tracker step described
below. The TT figures and the clock arrivals by port come from our own OpenSTA scripts
on the stage databases (placement estimate on the tree stage, the global-route
parasitics on ``5_global.odb``), since the stages load SS and FF only.

Overflow at the L2 port
-----------------------

Every one of the 22 was horizontal, one or two over capacity on a gcell edge at
x = 377.9, 383.6, 388.7 or 394.4 um, y = 2 to 13 um. For example, from the stage's
``grt_congestion.rpt``::

    violation type: Horizontal congestion
        srcs: net:u_l2_port/net927 net:net2745 net:net2821 ... net:g_spine\[0\].down\[0\]\[183\] ...
        comment: capacity:17 usage:18 overflow:1
        bbox = (388.7400, 5.7000) - (389.3100, 6.2700) on Layer -

Each of these gcells holds a VSS and VDD pair of M5 straps (at 389.04 and 389.23 um in
this one), whose via stacks down to the M2 rails take horizontal tracks. After the
stage's first global route the router's table put its 32 overflow on M4 (13), M6 (7),
M2 (6), M3 (5) and M7 (1). The nets named there are mostly the fill bus on its way
west to spine 0 (``g_spine[0].down``), the nets of placement's repeaters on it
(``netN``) and the fill router's own nets.

Read from ``5_global.odb`` and ``3_place.odb`` with OpenROAD scripts, the cause is a
pile of repeaters. Placement's slew repair buffers each fill bit from its load back,
so each bit's repeaters stand at fixed distances from spine 0's fill stage
(x = 150 um), whatever the place of its port register (x = 410 to 510 um). That put
271 BUFx16f at x = 378 to 397 um and 267 more at x = 263 to 282 um. The 10 um
stretches from 380 and 390 um were 52% and 31% full after placement, on top of the L2
request port, the clock pin's roots and the fill tracker. Guides that cross
x = 383.9 um in the channel numbered 214 on M2, 210 on M4 and 120 on M6, against 97,
119 and 54 at x = 300 um.

The tree stage (``flow/top/clock_tree.tcl``) now sets the repeaters of each such chain
evenly between its driver and its load before its first legalization, which spreads
them over 100 um as the port registers are spread. A buffer that drives several loads
stays where it is and starts chains of its own. This moved 461 repeaters. In trial 1
(445 moved, without the branch buffers) six overflow were left at the L2 port, four of
them in the strap column at 389.1 um. Of the 384 nets that crossed that column in the
channel, 64 ran between the fill router's own cells. Its 113 cells west of the fill
pins (the tracker, the drain flag and the fill valids) lay across x = 369 to 408 um
and three strap columns. The stage now also draws those cells, in their order, into
the gap between the last two strap columns before the fill pins (x = 400.5 to
404.9 um). With both, nothing is left at the L2 port.

Fill port group (C2)
--------------------

On the tree of 6344ab2 the fill router's 269 port registers no longer showed the
review's figures (+50.5 ps from the mean at SS, 60 to 70 ps of clock slew at TT, on
the tree stage before 891c64d), since the leaf balance of 891c64d had taken most of
that. We measured -10.8 to +1.0 ps from the mean of the top's registers at SS and 34.6
ps of clock slew at TT, and -16.7 to +0.9 ps at SS at global route.

They now form the group ``fill``, rooted by ``clkfill_root`` beside the L2 port's root
and fed from the same return path of the trunk, with its leaves balanced and padded
like every other group. The routed patch stage (``flow/top/patch_clock.tcl``) knows
the new root. In trial 1 the group came 5 to 12 ps after the mean at FF, and the fill
inputs' hold repair at global route then took up to nine hold buffers, which cost
setup at SS::

    Startpoint: l2_fill_data[25] (input port clocked by clk)
    Endpoint: u_fill_router/beat_data[25]$_DFF_P_
    ...
                                  -5.5   slack (VIOLATED)

The group therefore takes the L2 port's offset and stands 15 ps ahead at FF. Its
registers then lie -8.8 to -1.6 ps from the mean at FF, and nothing through the fill
inputs is among the global route's setup paths. The group's worst clock-pin slew at TT
at global route is 45.7 ps (40.5 ps on main), on a leaf of the builder's that drives
20 registers over 27 um. That is under the limit but no better than before.

Ring clock leaves (C5)
----------------------

The builder put the buffers there, not the legalizer. Run alone on ring_clk on the
placement of 6344ab2, it reported::

    [INFO CTS-0023]  Original sink region: [(5116, 148948), (43027, 228830)].
    [INFO CTS-0024]  Normalized sink region: [(3.78963, 110.332), (31.8719, 169.504)].

and left every leaf buffer on a branch point of its H-tree at x = 4 to 14 um, at the
west end of the ring node's registers. ``clkbuf_4_15__f_ring_clk`` stood at
(5.7, 222.1) um for 18 registers centred at (38.5, 226.5) um, and the stage's
legalizations then moved it only to (4.0, 220.3) um. ``clkbuf_4_0__f_ring_clk`` at
(8.0, 223.1) um drove three registers beside it and the ring reset synchronizer at
y = 145 to 153 um, about 80 um away. At the tree stage this stayed under the limit
(57.6 ps at TT on ``u_ring_sync.stages[0]``), but at global route 48 ring_clk clock
pins had more than 60 ps at TT, up to 75.7 ps.

After the builder, each ring_clk leaf buffer now goes to the centre of its registers,
and registers more than 25 um from the rest get a leaf buffer of their own on the same
branch (one for the synchronizer). The leaf buffers are made FIRM after the first
legalization and stood at the same places in ``5_global.odb``. The farthest register
from its leaf buffer went from 81.6 to 9.5 um. ``cts_groups.txt`` now lists ring_clk's
register arrivals at each corner and the worst clock-pin slew of every group at the
slower loaded corner.

Results
-------

Main's figures are those of the build of 6344ab2 (eight threads). Overflow by place
sums the stage's last ``grt_congestion.rpt``. The first global route's figure is the
router's own total (``Total Overflow`` of GRT-0096), which reads 32 in main's log.

========================================== ================ ================ ================
figure                                     6344ab2 (main)   trial 1          93b626e
========================================== ================ ================ ================
setup after the tree (TNS)                 -33.7 (-33.7) ps -4.7 (-7.9) ps   -34.3 (-34.3) ps
hold after the tree                        +10.0 ps         +10.0 ps         +10.0 ps
hold buffers, tree stage                   2,354            2,303            2,171
group medians, SS                          758.5 to 773.6   758.5 to 773.6   758.5 to 773.6
group medians, FF                          469.9 to 497.0   471.2 to 497.0   470.2 to 497.0
top registers, SS                          745.8 to 797.4   745.8 to 797.4   745.8 to 797.4
top registers, FF                          469.1 to 500.7   470.4 to 500.7   469.4 to 500.7
fill port from the mean, tree, SS          -10.8 to +1.0    -0.7 to +9.0     -2.1 to +7.6
fill port from the mean, tree, FF          -4.7 to +4.1     +5.3 to +12.5    -8.8 to -1.6
fill port from the mean, tree, TT          -6.2 to +3.6     +4.6 to +12.4    -5.8 to +2.0
fill port from the mean, global route, SS  -16.7 to +0.9    not measured     -3.5 to +12.9
fill port from the mean, global route, FF  -10.4 to +3.1    not measured     -10.3 to +3.0
fill port clock slew at TT, global route   40.5 ps          not measured     45.7 ps
ring_clk clock slew at TT, tree            57.6 ps          16.3 ps          16.3 ps
ring_clk clock slew at TT, global route    75.7 ps          not measured     18.8 ps
register clock pins over 60 ps at TT,      48               not measured     0
global route
first global route overflow                32               8                14
overflow after the repairs                 31               8                14
at the L2 port                             22               6                0
at spine 0's foot                          8                2                12
elsewhere                                  1 (middle        0                2 (hub's corner,
                                           channel's west                    capacity 0)
                                           end)
setup at global route (TNS)                +0.3 (0) ps      -5.5 (-12.2) ps  -0.3 (-0.3) ps
hold at global route                       +10.0 ps         +9.8 ps          +10.0 ps
hold buffers at global route               543              571              340
stage times, tree and global route         363 s, 1,442 s   341 s, 1,235 s   306 s, 1,356 s
peak memory                                not recorded     2.4 GB, 4.8 GB   4.8 GB
========================================== ================ ================ ================

Port registers may lie 47.2 ps from the mean, and clock pins may see 60 ps at TT. The
worst clock-tree slew at TT, 104.9 ps on ``clkspine1_branch6/A`` at the tree stage, is
the same in all three. The tree stage's setup miss is a path from
``u_l2_port/skid_valid`` to ``u_l2_arbiter/reserved`` in all three runs, and none of
the global routes lists it among its worst paths. The miss at global route in 93b626e
is one endpoint of the distributor's order FIFO. Both stages were run once more at
a868d4c, whose only change to them is a comment, and gave the same ``cts_groups.txt``
and ``grt_congestion.rpt`` byte for byte, with the same slacks and hold buffers (292 s
and 1,181 s, 4.8 GB).

Global-route overflow of 93b626e after the repairs, drawn by
``scripts/congestion_map.tcl`` (red: edges with capacity, orange: edges of capacity
0). Main's is in the record "Hub corner: shift-path hold buffers, spread trials".

.. image:: falconet_tex_congestion_93b626e.png

Spine 0's foot
--------------

The overflow at spine 0's foot moved from 8 to 2 and to 12 while its demand stayed the
same. In each of the three databases, 107 to 109 nets cross y = 12.3 um within
x = 155.6 to 157.3 um, the east side of spine 0's channel, where gcell edges take 21
to 27 wires, and half of each run's overflow lies on edges of capacity 0 over the
slices' edges. Placement puts spine 0's fill stages on the free spot nearest the fill
pins, so they fill the spine's south-east corner first, and we took that for the
cause.

A third run (scratch, four threads, from the floorplan of 6344ab2 with the tree stage
of 93b626e) aimed the fill stages of every spine at the middle of the spine's foot in
``flow/top/place.tcl``. It did not help, and the change was not kept:

======================================= ================ ================
figure                                  93b626e          fill stages
                                                         centred
======================================= ================ ================
setup at placement (TNS)                -27.5 (-71.0) ps -48.6 (-85.0) ps
setup after the tree                    -34.3 ps         -23.0 ps
hold buffers, tree stage                2,171            1,896
first global route overflow             14               21
overflow after the repairs              14               17
at the L2 port                          0                3
at spine 0's foot                       12               11
elsewhere                               2                3 (middle
                                                         channel's west
                                                         end)
setup at global route (TNS)             -0.3 (-0.3) ps   +0.9 (0) ps
hold at global route                    +10.0 ps         +10.0 ps
stage times, placement to global route  main's, 306 s,   696 s, 314 s,
                                        1,356 s          1,452 s
======================================= ================ ================

The loads of the nets in the east band spread from x = 152 to 156 um over x = 148 to
156 um, but the nets crossing y = 12.3 um, counted in four bands across the spine from
west to east, stayed the same (200, 195, 110 and 109 in 93b626e, 204, 200, 109 and 107
with the stages centred). The spine's foot is full across its width, and the stages'
places do not set where the bus enters it. The worst placement path of that run lies
in the hub (from ``u_req_intake/u_fifo.read_pointer[0]`` to
``u_distributor/request_valid[7]``), away from the change, and the run's other
differences come from a new placement at four threads. Its fill port registers lay
+2.4 to +18.0 ps from the mean at TT at global route, with 53.6 ps of clock slew.

Not done
--------

- The detailed route, the patch stage (with the fill group's root and offset in
  ``flow/top/patch_clock.tcl``), the ECO and sign-off have not run on these changes,
  so the clock slew and port skew of the routed top are not known.
- The repeaters and the tracker are moved at the start of the tree stage, so that the
  change could be proven on main's placement. Placement's own timing repair still
  sees them piled up. Moving the step into ``flow/top/place.tcl`` after its last
  repair has not been tried.
- Spine 0's foot (above) and the two capacity-0 edges at the hub's corner remain.
- The fill port's leaves are the builder's clusters of 20 registers along 100 um of
  pins; their slew was not worked on.
- The reset controller's synchronizer on ring_clk now has a leaf buffer beside it, but
  the region for the reset controller that review C4 asks for is not made.
- The runs used four threads, so their figures are not directly comparable with
  main's eight-thread stages in the last digit.
