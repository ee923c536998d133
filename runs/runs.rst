Runs
====

Each row is one run that decided something. Records with the details sit beside
this table. Figures at SS with 5% OCV and 30 ps uncertainty; before the clock
tree the clocks are ideal.

========================= ======= ============== ========= ========= ========== ========== ========== ====================
run                       commit  stage reached  WNS (ps)  TNS (ps)  hold (ps)  overflow   DRC        area
========================= ======= ============== ========= ========= ========== ========== ========== ====================
trial synthesis, slice    33bd8e4 synthesis      not timed not timed not timed  not routed not routed 14,556 cells
slice placement, 20 lanes 0004e50 placement      -135.7    -30,373   +14.6      not routed not routed 28,613 um2 core
slice placement, 16 lanes b38651f placement      -4.1      -4.1      +4.0 (FF)  not routed not routed 28,075 um2 core
top synthesis             cdd452b synthesis      not timed not timed not timed  not routed not routed 21,772 cells
top placement, scratch    1ce29bb placement      -83.3     -295.5    +16.5 (SS) not routed not routed 883.8 x 455.8 um die
top placement, run 5      f2809d6 placement      +31.7     0         +4.1 (FF)  166,439    not routed 868.2 x 455.8 um die
slice clock tree          6ba5096 clock tree     +0.6      0         +8.4       not routed not routed 4,068 hold buffers
slice global route        6ba5096 global route   +0.2      0         +10.0      0          not routed 28,075 um2 core
slice routed, before ECO  6ba5096 detailed route -7.7      -22.1     +0.3 (FF)  0          0          57.3% utilization
slice routed, after ECO   6ba5096 ECO, GDS       +5.1      0         +4.8 (FF)  0          0          57.3% utilization
slice, rail-end straps    3eee2ee ECO, GDS       +5.8      0         +2.8 (FF)  0          0          57.3% utilization
slice sign-off            28e37b8 sign-off       +5.8      0         +2.8       0          pass       IR 0.38% / 0.42%
top placement, channels   5f20e87 placement      -29.6     -358.1    +18.7 (SS) 19,498 (a) not routed 60% utilization
top clock tree            5f20e87 clock tree     -323.0    -37,881   -111.0     not routed not routed 4_cts stage
top global route          5f20e87 pin access     not timed not timed not timed  stopped    not routed DRT-0073
top placement, track grid b86d0d1 placement      -34.8     -120.7    +19.7 (SS) not routed not routed 60% utilization
top clock tree, rerun     b86d0d1 clock tree     -582.4    -47,519   -10.3      not routed not routed 4_cts stage
top clock tree, trunk     7e8ff29 clock tree     -26.5     -1,239    +3.0       24,609 (b) not routed 4_cts stage, 210 s
top placement, ring west  d4d67c5 placement      -9.8      -9.8      +17.5 (SS) 9,910 (b)  not routed 60% utilization
top clock tree, ring west d4d67c5 clock tree     -10.1     -10.1     +10.0      11,008 (b) not routed 4_cts stage, 203 s
top placement, routable   aa08320 placement      +34.2     0         +19.7 (SS) 3,255 (b)  not routed 60% utilization
top clock tree, routable  aa08320 clock tree     +0.3      0         +10.0      4,780 (b)  not routed 4_cts stage, 175 s
top placement, shared     e9855ce placement      +30.7     0         +19.8 (SS) 984 (b)    not routed 60% utilization
top clock tree, shared    e9855ce clock tree     +0.5      0         +10.0      2,147 (b)  not routed 4_cts stage, 186 s
top placement, port gap   8f01516 placement      -160.9    -1,110.5  +19.7 (SS) 97 (b)     not routed 60% utilization
top clock tree, port gap  8f01516 clock tree     -9.3      -14.7     +1.6       155 (b)    not routed 4_cts stage, 200 s
top global route, 4 rnds  fc7757e global route   -33.0     -640.2    -41.4      122        not routed 5_global stage, 1,449 s
top routed, ECO           6d14c36 ECO, GDS       -0.5      -0.5      -35.5 (FF) 122        1          route 6,247 s
top sign-off              6d14c36 sign-off       -60.6     -12,360   -23.1 (FF) 122        fail       IR 13.10% / 2.23%
slice sign-off, rerun     e9855ce sign-off       +5.8      0         +2.8       0          pass       IR 0.38% / 0.42%
slice sign-off, adac0bc   adac0bc sign-off       +5.8      0         +2.8       0          pass       IR 0.38% / 0.42%
top clock tree, rebuilt   4452c79 clock tree     -62.0     -408.7    +10.0      not routed not routed 4_cts stage, 335 s
top global route, rebuilt 4452c79 global route   -59.0     -244.4    +7.7       197        not routed 5_global stage, 1,726 s
top routed, ECO, rebuilt  4452c79 ECO, GDS       -3.4      -3.4      -27.3 (FF) 197        2          route 7,536 s
top sign-off, rebuilt     4452c79 sign-off       -3.4      -3.4      -27.3 (FF) 197        pass       IR 1.70% / 1.54%
slice clock tree, built   0978f41 clock tree     +1.5      0         +10.0      not routed not routed 2,534 hold buffers
slice global route, built 0978f41 global route   +0.2      0         +10.1      0          not routed 55.35% utilization
slice routed, ECO, built  0978f41 ECO, GDS       +7.6      0         -4.3 (a)   0          0          route 1,208 s
slice sign-off, built     3218a86 sign-off       +7.6      0         +0.9 (FF)  0          pass       IR 0.34% / 0.33%
top global route, 0.35    8aa7c67 global route   -116.5    not timed -30.4      453        not routed stopped in repair
top clock tree, new trees 891c64d clock tree     -33.8     -33.8     +10.0      not routed not routed 4,595 hold buffers
top global route, new     891c64d global route   -50.4     -1,009.4  +14.8      111 / 152  not routed 5_global stage, 3,696 s
top detailed route, new   891c64d detailed route not timed not timed not timed  152        3,767 (b)  killed at 6,325 s
top detailed route, rerun 891c64d detailed route not timed not timed not timed  152        241 (b)    stopped, 3.3 hours
slice patch, by hand      scratch patch, GDS     +5.6      0         +9.0 (FF)  0          fail (c)   402 nets routed
top placement, ring trial scratch placement      +9.7      0         +19.8 (SS) not routed not routed ring core in the hub
top clock tree, ring tri. scratch clock tree     -30.4     -30.4     +9.9       not routed not routed 4_cts stage
top global route, ring t. scratch global route   -23.8     -128.0    +0.8       242 / 277  not routed 5_global stage, 4,528 s
top placement, T1 0.35    scratch placement      -79.7     -314.2    +16.1 (SS) not routed not routed density 0.35
top clock tree, T1 0.35   scratch clock tree     -32.1     -122.1    +10.0      425 (d)    not routed 5,935 hold buffers
top placement, T2         scratch placement      -84.0     -468.8    +19.0 (SS) not routed not routed 0.35, ring core in hub
top clock tree, T2        scratch clock tree     -52.2     -985.2    +10.0      581 (d)    not routed 5,807 hold buffers
top clock tree, leaf scan de3e32b clock tree     -33.8     -33.8     +10.0      340 (d)    not routed 1,951 hold buffers
top clock tree, col. runs 2540a92 clock tree     -33.8     -33.8     +10.0      110 (d)    not routed 2,029 hold buffers
top global route, 20 ps   2540a92 global route   -55.7     -1,440.5  +10.6      145        not routed 5_global stage, 5,188 s
top global route, split   1c098ef global route   -27.2     -446.0    +10.0      139        not routed 5_global stage, 2,112 s
top detailed route, split 1c098ef detailed route not timed not timed not timed  139        3,081 (e)  stopped in iteration 3
top placement, adopt all  scratch placement      -216.4    -713.7    +17.4 (SS) not routed not routed stopped after placement
top placement, req. bufs  6344ab2 placement      -27.5     -71.0     +17.9 (SS) not routed not routed 60% utilization
top clock tree, req. bufs 6344ab2 clock tree     -33.7     -33.7     +10.0      33 (d)     not routed 2,354 hold buffers
top global route, req. b. 6344ab2 global route   +0.3      0         +10.0      31         not routed 5_global stage, 1,442 s
top detailed route, req.  6344ab2 detailed route not timed not timed not timed  31         3,333 (f)  stopped in iteration 2
top clock tree, trial 1   scratch clock tree     -4.7      -7.9      +10.0      8 (d)      not routed 2,303 hold buffers
top global route, trial 1 scratch global route   -5.5      -12.2     +9.8       8          not routed 5_global stage, 1,235 s
top clock tree, groups    93b626e clock tree     -34.3     -34.3     +10.0      14 (d)     not routed 2,171 hold buffers
top global route, groups  93b626e global route   -0.3      -0.3      +10.0      14         not routed 5_global stage, 1,356 s
top placement, fill feet  scratch placement      -48.6     -85.0     +17.4 (SS) not routed not routed 60% utilization
top clock tree, fill feet scratch clock tree     -23.0     -23.0     +10.0      21 (d)     not routed 1,896 hold buffers
top global route, fill f. scratch global route   +0.9      0         +10.0      17         not routed 5_global stage, 1,452 s
top detailed route, again 6344ab2 detailed route not timed not timed not timed  31         63 (g)     stopped in iteration 12
top route probe, M8       scratch first route    not timed not timed not timed  20 (d)     not routed first route, 293 s
top clock tree, band      scratch clock tree     -34.3     -34.3     +10.0      18 (d)     not routed 2,166 hold buffers
top global route, band    scratch global route   -2.7      -2.7      +10.0      18         not routed 5_global stage, 980 s
top clock tree, foot      8a2f539 clock tree     -34.3     -34.3     +10.0      1 (d)      not routed 2,171 hold buffers
top global route, foot    8a2f539 global route   -1.1      -1.1      +10.0      1          not routed 5_global stage, 1,083 s
top global route, 8 thr.  1340e62 global route   -0.3      -0.3      +10.0      14         not routed 5_global stage, 919 s
top global route, 8 thr.  5aa0153 global route   -1.1      -1.1      +10.0      1          not routed 5_global stage, 1,050 s
top placement, mended     6cb1b91 placement      -2.3      -2.3      +17.3 (SS) not routed not routed 3_place stage, 1,007 s
top clock tree, mended    6cb1b91 clock tree     -33.4     -33.4     +10.0      9 (d)      not routed 2,314 hold buffers
top global route, mended  6cb1b91 global route   -8.6      -12.5     +10.1      7          not routed 5_global stage, 1,662 s
top route probe, mended   6cb1b91 detailed route not timed not timed not timed  7          2,557      iterations 0 to 2
top detailed route, mend. 6cb1b91 detailed route not timed not timed not timed  7          75 (h)     stopped in iter. 13
top placement, FIFO pad   scratch placement      -1.9      -1.9      +17.3 (SS) not routed not routed padding not read
top global route, rout.   scratch global route   -11.1     -11.1     +10.0      11         not routed routability mode
top global route, pad 4   scratch global route   -59.9     -1,234.8  +10.0      6          not routed all cells padded
top routed, 12 iter.      0c2ed84 ECO, GDS       +5.6      0         -3.3 (FF)  7          75         route 10,191 s
top sign-off, bounded     0c2ed84 sign-off       +5.6      0         -3.3 (FF)  7          fail (i)   IR 2.02% / 1.84%
top routed, port edits    b67e7f9 ECO, GDS       +5.6      0         -3.3 (FF)  7          75 (j)     283 vias, 15 straps
top sign-off, port edits  b67e7f9 sign-off       +5.6      0         -3.3 (FF)  7          pass (k)   VSS 2.02, VDD 3.73%
top routed, rail feeds    93d9ebf ECO, GDS       +5.6      0         -3.3 (FF)  7          75 (j)     2,523 rail feeds
top sign-off, rail feeds  93d9ebf sign-off       +5.6      0         -3.3 (FF)  7          pass (l)   VSS 2.02, VDD 1.82%
top patch, 3d829d4 joins  scratch patch edit     not timed not timed not timed  7          75 (j)     1 M3 gap (m)
top routed, join places   652705c ECO, GDS       +5.6      0         -3.3 (FF)  7          75 (j)     no metal gap (m)
========================= ======= ============== ========= ========= ========== ========== ========== ====================

The scratch top placement row comes from a top netlist older than cdd452b; its
worst paths start at the single late-reset register of the hub. The run-5 top
placement used the placed slice's views, and its overflow is that of a trial
global route with the clock nets left out. The slice rows after placement have
extracted parasitics from the detailed route on; hold is the worse of SS and FF
unless a corner is named. The records beside this table are "Trial synthesis and
the lane count", "Slice placement at 16 lanes", "Top placement" and "Slice clock
tree, route and ECO". The rebuilt slice is in "Slice grid at the rail ends", and the
top's rows from 5f20e87 on in "Top channels, clock tree and route". (a) Overflow of a
trial global route of an earlier scratch placement of the same changes, except that
spine 3's stages stood at the hub's north-west corner. (b) Overflow
of a four-round trial global route with the clock nets' non-default rules removed:
on the tree before repair for 7e8ff29, on the placed and the repaired clock-tree
databases for d4d67c5, aa08320, e9855ce and 8f01516. The placement rows of d4d67c5 and aa08320,
and the clock-tree row of aa08320, are scratch trials of the same scripts and inputs,
taken over into the build. The rows of aa08320 are in "Routes inside the bounding
box", those of e9855ce and 8f01516 (run by make in the build) in "Shared fill stages"
and "Port and corner". The top's route and sign-off rows are in "Top route and
sign-off"; their overflow is that of the flow's global-route stage, the DRC column
there counts the router's violations, and the sign-off row's figures are sign-off's
own (the flow's final report read -0.5 ps and -35.5 ps). The slice's reruns are its
whole run on the same layout with the RTL of e9855ce and of adac0bc. The rebuilt
top's rows (RTL of adac0bc, flow of 4452c79) are in "Top rebuilt after its first
sign-off"; from them on, every stage reads the SDC again once its parasitics are
loaded, so their figures count the port budgets as sign-off does.

The rows from 0978f41 on are in "Clock trees rebuilt, throughput met, slice signed off
again". (a) The slice's hold in the flow's final report at SS, in the flow's mode
where scan_en is free, on a scan input path; sign-off's func and shift modes read
+4.7 ps there and +0.9 ps at FF. The top's global route row gives the overflow before
and after the repairs. The density 0.35 row is that stage before its repair, which
was stopped.

The rows after the top's global route of 891c64d are in "Routed patch stage, clock
groups on the routed parasitics, ring node trial". Scratch rows ran the committed
stages of their time with the changes that record describes, in folders of their own.
(b) Violations at 60% of the router's third iteration, when the kernel stopped the run
for lack of memory; in the rerun, after its sixth iteration, when we stopped it. (c) Sign-off's DRC failed on 21
corner spacings between new and held wires; setup and hold are sign-off's.

The rows from the T1 placement on are in "Hub corner: shift-path hold buffers, spread
trials". T1 and T2 ran from the floorplan of 063e121
in folders of their own. (d) Overflow of the stage's first global route, before
its repairs; the global-route rows give the overflow after the repairs, summed over
the stage's last congestion report. (e) Violations after the router's third iteration
(0 to 2), when we stopped it for the global route of 6344ab2. The "adopt all" row let
every cell of no group inside a fence join its group before each legalization.
(f) Violations after the router's second iteration (0 and 1); stopped 10% into the
third to end the session.

The rows of trial 1, 93b626e and the fill feet are in "Fill port group, ring clock
leaves and the L2 port's overflow". Trial 1 and 93b626e ran on the placement of 6344ab2
with four threads, trial 1 with an earlier state of the tree stage's scripts. The fill
feet rows placed the top again at four threads with spine 0's fill stages centred, and
that change was not kept. Their first global route's overflow is the router's own
total, which reads 32 for the tree row of 6344ab2.

(g) The detailed route of 6344ab2 started again on the same global route: 86
violations after iterations 0 to 11, 63 halfway through iteration 12 (the router's
first "stubborn tiles" iteration), when we stopped it four hours in (record "Hub
corner: shift-path hold buffers, spread trials", section "Detailed route of 6344ab2,
second start").

The rows from the M8 probe on are in "Spine 0's foot", all at four threads on the
placement of 6344ab2. The probe is a first global route alone, on the tree of a868d4c
with M8 in the routing range at no capacity. The band rows are a scratch state of the
tree stage that moved the whole of spine 0's first fill stage into the channel, and
were not kept.

The two rows at eight threads are ``make top-global-route`` and ``make top-route`` in
the project's build, on the placement of 6344ab2, with the tree stage of 1340e62 (fill
port group, ring clock leaves, fill bus spread) and of 5aa0153 (spine 0's first fill
stage lowered as well). They repeat the four-thread figures of 93b626e and 8a2f539.

The placement, clock tree and global route rows marked "mended" are ``make
top-global-route`` at eight threads on a new machine, with the RTL of 39d806b and the
flow of e0abbb0, in "Reset crossings mended, top rebuilt on them". Their first global
route left 9 overflow. The probe row is ``scripts/route_probe.tcl`` on that global
route, and the detailed route row ``make top-route`` on it, both at 11 threads. (h) Violations after
the router's iteration 12 (about 3.2 hours); 52 at 70% of iteration 13, the first
stubborn-tiles iteration, when we stopped it, so it wrote no database (section
"Detailed route").

The three scratch rows after them place that top again with the order FIFO spread
(record "Reset crossings mended, top rebuilt on them", section "The hub column"): a
padding on the FIFO's cells, which the global placer does not read (four threads,
stopped after the tree stage), the global placer's routability mode (four threads)
and a padding of 4 sites each side on every cell (three threads).

The last six rows are ``make top-final`` (slice stage hashes held) and the top's
whole sign-off runs, at 11 threads for the route and eight for the other stages, in
"Reset crossings mended, top rebuilt on them", sections "Bounded route and finish" to
"Sign-off after the rail feeds". The route stops after the router's iteration 12.
(i) Sign-off's DRC deck found 59 markers, all at the west edge's ports, in 801 of
4,002 windows. (j) The router's count; the patch stage then removes the power via
stacks and strap ends at 69 of them. (k) Sign-off's DRC deck found no marker in its
801 windows; its routing check read one M5 spacing, at a strap end that the cut
missed. (l) No marker from the deck in its 801 windows, and no item from the routing check.

The last two rows are in "Metal gaps at short edges, and the chain outputs' tie": the
patch stage's edit session of 3d829d4 in a scratch folder on the route of 652705c,
streamed to GDS, and ``make top-final`` of 652705c built from an empty folder on a new
machine; the route stage took 9,841 s. (m) Gaps under the layer's least spacing found
by ``make check-metal-gaps`` over the whole die: one M3 gap of 9.0 nm between two M3
joins of VDD at (0.506, 225.990) um before, none after.
