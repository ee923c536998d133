Spine 0's foot
==============

Spine 0 stands between slices 0 and 1 (x = 145.4 to 157.4 um) and meets the south
channel at its foot (y = 11.9 um). The fill bus comes west along the channel from the
fill port and climbs spine 0 to the fill pins of slices 0 and 1, which take the lowest
100 um of the spine. Spine 0's first fill stage also feeds spine 3's second stage, half
of it up spine 0 and half round slice 0. The global route of 93b626e on the placement
of 6344ab2 left 14 overflow: 12 at spine 0's foot and 2 at the hub's corner, 8 of the
14 on gcell edges of capacity 0. Over four runs the foot had given 8, 2, 12 and 11 with
the same demand. This record covers what the router saw there, a tree-stage change that
lowers part of spine 0's first fill stage into the channel (8a2f539), and the trials
that were not kept. Every run used four threads on the placement of 6344ab2, and the
reference figures are those of the tree stage and global route of a868d4c, which
repeat 93b626e's exactly.

What the router reports
-----------------------

From the stage's last ``grt_congestion.rpt`` of a868d4c, one entry on an edge with
capacity and one of capacity 0::

    violation type: Vertical congestion
        srcs: net:net5333 net:net2814 net:net2789 ... net:g_spine\[0\].down\[1\]\[228\] ...
        comment: capacity:27 usage:29 overflow:2
        bbox = (155.6100, 12.5400) - (156.1800, 13.1100) on Layer -
    violation type: Vertical congestion
        srcs: net:net2356 net:net2260
        comment: capacity:0 usage:2 overflow:2
        bbox = (157.3200, 12.5400) - (157.8900, 13.1100) on Layer -

The router's gcell map in ``5_global.odb`` shows the spine's vertical layers at their
capacity across its whole width. In the gcell row just above the channel (y = 12.54 to
13.11 um), counting the quarter of each layer that the layer adjustment holds back,
M3 reads 14 to 17 of its 15 or 16 tracks in each of the spine's 21 columns, and M5 11
to 13 of its 11 or 12. The overflow lands wherever the last wire is pushed, which is why
its count moved between runs.

Capacity 0 beside the slice pins
--------------------------------

A slice pin is an M4 stub 0.24 um long at the slice's spine edge (x = 145.128 to
145.368 um for slice 0). The router's gcells are 0.57 um wide from the die's origin, so
the gcell that holds all but 0.018 um of slice 0's pins (x = 144.78 to 145.35 um) lies
over the slice, and that of slice 1 (x = 157.32 to 157.89 um) has only 0.036 um of the
spine. Their vertical edges have no capacity, because the slice's abstract obstructs M1
to M6 and the router takes M7 over a slice as well (below). The abstract leaves the slice's
lowest 1.057 um and highest 1.267 um free, and when the spine was full the router used
that strip: it reached a pin up its pin column from below, or ran a fill input up slice
1's pin column into the spine. Each such step crosses an edge of capacity 0. The hub's
corner had one net of this kind, slice 2's ``scan_out[3]`` (net833). Its pin lies
2.3 um below the slice's top edge, and the route went up the pin column into the top
strip and west to its load in the middle channel, since spine 1's top under the hub
was full.

None of the 569 M7 guides of that global route lies over a slice, and the gcell map
shows M7 there as fully used, although the plan gives the top M7 over the slices. On a
small floorplan with one slice and four nets across it, the router left M7 over the
slice no track and took the nets round the slice's edge. With M6 removed from a copy
of the abstract's obstruction, it routed them straight over on M7. With M8 in the
routing range at no capacity, M7 over the slice kept 3 of its 9 tracks (6 outside,
after the 25% adjustment). So the router gives the top no M7 over a slice while M7 is
its top layer.

Two things were tried against the capacity-0 edges and not kept. Both were scratch
first global routes of a tree-stage database, with the stage's layer adjustments and
four rip-up rounds (the same session without a change gave 14, as the stage did):

- M8 in the routing range with no capacity, on the tree of a868d4c: 20 overflow by the
  router's total (the report sums 9 at spine 0's foot, 3 at the L2 port, 2 at the hub's
  corner and 1 at the middle channel's west end). M7's demand rose only from 34,019 to
  41,906, and only 5 M7 guides longer than 10 um lay over a slice. No top net runs
  straight from one channel to the next, because placement's repeaters stand in the
  spines, so the extra tracks went unused.
- ``global_route -grid_origin {342 0}``, which would give every pin gcell of the eight
  slices 0.2 um of its spine, on the tree of 8a2f539. GRT-0023 echoed the origin, but
  the resources of GRT-0053 and the route came out exactly as without it, so this build
  does not shift its grid.

What crosses the foot
---------------------

Nets with a vertical guide across y = 12.54 um inside the spine, read from
``5_global.odb`` and classed by driver and loads:

================================================== =========== ===========
class                                              a868d4c     8a2f539
================================================== =========== ===========
fill data up to a first-stage register             252         115
first-stage outputs climbing from the channel      76          147
first-stage wires going down to the channel        133         5
scan hops, scan enable, clock and other repeaters  48          56
total                                              509         323
in the spine's east 2.3 um                         89          62
================================================== =========== ===========

The first stage is 264 registers, each with the inverter that gives its Q, placed in
the spine nearest the fill port. The rows there are full, so the legalizer had set 77
of the inverters in the channel. Those bits crossed the foot three times: up to the
register, down to its inverter (68 nets) and up again (76). Another 65 outputs went
down from inverters in the spine to loads in the channel, on the way round slice 0 to
spine 3. That is 209 of the 509 wires, where the spine's 21 gcell columns take 21 to 27
each by the report.

The change
----------

The tree stage (``flow/top/clock_tree.tcl``) now lowers each register of spine 0's
first fill stage whose inverter lies in the channel, or whose output has a load there,
into the channel right below the spine. Its inverter goes beside it, and the registers
keep their order, spread over x = 143.4 to about 156 um and y = 0.8 to 11.3 um, which
held little else. On the placement of 6344ab2 that moves 147 registers, and the other
117 stay in the spine with their inverters. Only a lowered bit's output climbs the
spine now, and every other bit's input.

A first version moved the whole stage (528 cells) into a band 28 um wide under the
spine (x = 137.4 to 165.4 um). The foot's vertical overflow went, but the fill bus met
the band's cells where it enters it: 18 overflow, all horizontal and all in the
channel, 14 of them on the edges at x = 159.6 to 160.7 um, one or two in nearly every
row. It was not kept.

Results
-------

The figures of 8a2f539 come from the trial of its code. Both stages were run again at
8a2f539 itself (274 s and 1,121 s) and gave the same ``cts_groups.txt``,
``grt_congestion.rpt`` and ``grt_paths.txt`` byte for byte. Overflow by place sums the stage's last ``grt_congestion.rpt``. The first global
route's figure is the router's own total (GRT-0096). Hold buffers are the sum of the
stage's two RSZ-0032 lines.

===================================== ============ ============ ============ ============
figure                                a868d4c      M8 in range  whole stage  8a2f539
                                                   (probe)      in a band
===================================== ============ ============ ============ ============
setup after the tree (TNS)            -34.3        same tree    -34.3        -34.3
                                      (-34.3) ps                (-34.3) ps   (-34.3) ps
hold after the tree                   +10.0 ps     same tree    +10.0 ps     +10.0 ps
hold buffers, tree stage              2,171        same tree    2,166        2,171
first global route overflow           14           20           18           1
overflow after the repairs            14           not run      18           1
at spine 0's foot                     12           9 (first)    18           0
at the hub's corner                   2            2 (first)    0            0
at the L2 port                        0            3 (first)    0            1
setup at global route (TNS)           -0.3         not run      -2.7         -1.1
                                      (-0.3) ps                 (-2.7) ps    (-1.1) ps
hold at global route                  +10.0 ps     not run      +10.0 ps     +10.0 ps
hold buffers at global route          340          not run      682          681
stage times, tree and global route    292 s,       293 s (first 271 s,       262 s,
                                      1,181 s      route only)  980 s        1,083 s
peak memory                           4.8 GB       4.1 GB       4.8 GB       4.8 GB
===================================== ============ ============ ============ ============

The one overflow left lies at the L2 port, on a horizontal edge at x = 402.42 um,
y = 11.97 um (capacity 20, usage 21), in slice 2's free bottom strip above the fill
tracker's gap between two strap columns. That gcell column is within two tracks of its
capacity in every row of the channel in both runs, and a868d4c's route had its top
rows full with no overflow. In 8a2f539, 407 nets cross the channel at x = 402.7 um:
215 of the fill router's outputs on their way west, 71 between the fill router's own
cells (the tracker drawn into that gap), 46 of the L2 request port and 75 others. The
worst setup path at global route of 8a2f539 runs from
the ring node's ``bus_addr_reg[0]`` to the configuration registers (``bus_rdata[13]``),
away from the change. The stage's count of hold buffers doubled, but the stage added
832 cells named ``hold`` against 806 in a868d4c. That difference was not looked into.

The global route of 5aa0153 at eight threads in the project's build, drawn by
``scripts/congestion_map.tcl`` (slices in light blue, the notch in dark blue, the one
overflowing gcell edge in red at the fill tracker's gap by the L2 port):

.. image:: falconet_tex_congestion_5aa0153.png

Not done
--------

- The L2 port's column at x = 402 um was not worked on. The detailed route therefore
  still starts at 1 overflow, not 0.
- The change moves cells at the start of the tree stage, on main's placement, like the
  fill repeaters and the tracker before it. Placement's own repair still sees the stage
  in the spine, and moving the step into ``flow/top/place.tcl`` has not been tried.
- The router's loss of M7 over the slices is measured, not mended. The plan's budget of
  top wires over the slices does not hold at global route.
- The patch stage, the ECO and sign-off have not run on this change. ``make
  top-route`` repeated the tree stage and global route of 8a2f539 at eight threads in
  the project's build (setup -1.1 ps, hold +10.0 ps, the same single overflow) and
  started the detailed route at 11 threads with that overflow left, although the
  plan asks for none, so that its course could be measured within the session. It
  left 16,898 violations after iteration 0 and 3,369 after iteration 1 (17,465 and
  3,333 on 6344ab2), about 27 and 25 minutes each with a CI run beside the first, and
  2,836 at 60% of iteration 2. Since the route could not end within the session and
  a stopped route leaves no trace of where its last violations lie, we stopped it and
  started it again with the router's option for a violation report every iteration
  (``-drc_report_iter_step 1``, 3606398). It repeated 16,898 and 3,369 exactly, but
  wrote no report after either iteration, so that change was taken back (26691be).
  Where a stopped route's violations lie is still not known. The spine 0 group's worst clock-pin slew in ``cts_groups.txt`` rose from 37.7
  to 41.6 ps at the tree stage, and the slew at global route was not measured.
