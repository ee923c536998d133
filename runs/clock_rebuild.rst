Clock trees rebuilt, throughput met, slice signed off again
===========================================================

The top's second sign-off (layout of 4452c79, record "Top rebuilt after its first
sign-off") left hold at FF, port skew, clock slew and one setup path open, flat timing
missed its skew budget at every corner (181 to 202 ps against 100 ps), and the workload
gave 0.751 pixels a cycle against the locked 0.78. This record covers the changes made
for those misses, the slice's rebuild and sign-off, and the top's rebuild up to global
route. The top has not been routed or signed off on these changes.

Throughput
----------

A probe bound into a scratch build counted, for every idle lane cycle of the workload's
steady window, why the lane stood idle. The order FIFO of the distributor (128 entries)
was full in 1,998 of 7,991 cycles, so 16 requests a slice were in flight while a slice
holds about 44. The pixel queues held 7.6 of 16 pixels on average, and a tile miss was
raised only about 76 cycles before the lanes needed it. The workload itself does what
the requirements' power virus asks, so the RTL was changed (8aa7c67, ``ORDER_DEPTH`` 256).

================== ================== ================== ======================
order FIFO depth   pixels a cycle     lane occupancy     run
================== ================== ================== ======================
128                0.7508             93.86%             workload, seed 1
192                0.7800             not measured       scratch build
256 (8aa7c67)      0.7832             97.90%             workload, seed 1
320                0.7809             not measured       scratch build
================== ================== ================== ======================

The power-virus figures of the steady window, printed by the bench (``+test=workload``,
RTL of 8aa7c67, bench of 200f23f, from the slice's sign-off run below):

=============================== ========= ============== =====================
figure                          measured  full rate      verdict
=============================== ========= ============== =====================
lane occupancy                  97.90%    100%           within 5%
L2 beats a cycle                0.964     1.0            listed miss (3.7% of
                                                         pacer slots unused)
256x64 writes a macro a cycle   0.1205    0.125          listed miss
64x64 reads a macro a cycle     0.0979    0.1            within 5%
lane operand toggle rate        0.460     (random data)  no floor given
=============================== ========= ============== =====================

The L2 port's pop gate was moved into the arbiter as well (c808e27): the request
FIFO's valid no longer goes to the port and back within one cycle, which was the last
setup path (-3.4 ps) and the worst data slew (0.615 ns) of 4452c79.

Slice clock tree
----------------

The builder had put the 181 clock gates and 12 SRAMs on one tree, with gate CLK pins
from 190 to 435 ps, and the free registers behind ten delay buffers. Leaf balancing
then added 2,222 delay buffers. The new tree (0978f41, ``flow/slice/clock_tree.tcl``)
puts every register and SRAM clock pin three cells below the trunk: its gate, or a
twin buffer in a gate's place, then a branch and a leaf buffer. Slow gates join the
trunk one or two levels higher, and what is left is balanced by the flavour of leaf
and branch buffers. Scratch runs at global route on the placement of 3eee2ee, one
corner a session:

========================================= ================= =================
figure                                    builder's tree    structured tree
========================================= ================= =================
register spread SS / TT / FF (ps)         106.4/77.1/60.9   29.2/28.8/31.7
mean register arrival at SS (ps)          544.6             332.0
delay buffers                             2,222             0
hold buffers (tree + global route)        4,068 + 400       2,534 + 63
utilization (global route)                57.26%            55.35%
worst clock slew at TT (ps)               186.4             47.8
========================================= ================= =================

``make slice-handoff`` then built the slice with the new tree at eight threads; it
reproduced the scratch run's counts exactly. The detailed route took 1,208 s against
4,244 s before (peak memory 12.5 GB against 26.5 GB) and left no violation. The
routed registers' clock latency, from the views that the top reads (midway between
early and late arrival, no derate):

============== ================== ================== ==================
corner         min (ps)           mean (ps)          max (ps)
============== ================== ================== ==================
SS             279.1              296.7              319.8
TT             202.0              220.5              236.6
FF             157.9              177.2              192.6
============== ================== ================== ==================

The Liberty views of 3eee2ee gave the top 421.9 ps at SS (the mean of the rising
clock-tree paths, 358.2 and 485.6 ps, which are the extremes of every sink), while
the registers' mean was 449.6 ps in the same session. From 2e859a7 on, the views
write the registers' latency beside each Liberty view and rewrite the clk pin's
clock-tree paths from the registers.

Slice sign-off
--------------

``signoff run signoff/falconet_slice.toml -j 6 --record`` on the layout built from
0978f41 with the RTL of 8aa7c67 and the bench of 200f23f, with the power now taken
over the workload's steady window: **SIGNOFF PASS**, 28 checks passed.

=========================== ===================== =====================
figure                      3eee2ee               this layout
=========================== ===================== =====================
setup slack                 +5.8 ps               +7.6 ps (SS)
hold slack                  +2.8 ps               +0.9 ps (FF)
clock skew                  not recorded          40.7 ps
clock slew (TT)             under 60 ps           41.3 ps
clock latency               not recorded          308.2 ps
IR drop                     0.38% / 0.42%         0.34%
power                       39.23 mW (whole run)  40.54 mW (steady window)
cell area                   not recorded          10,723.7 um2
utilization, placed/routed  53.80% / 57.26%       53.80% / 55.35%
=========================== ===================== =====================

The flow's own final report read -4.3 ps of hold at SS on ``scan_in[0]`` into the
pixel queue, in the flow's mode, where scan_en is free; sign-off's func and shift
modes read +4.7 ps there. The scan shift simulation of the slice's chains passes.
Hold at FF is +0.9 ps, while flat timing has read a block's hold 4 to 6 ps worse
than the block alone. That is the first item to watch in the next flat run.

Top clock tree
--------------

The top's groups had met at SS and spread over 66 ps at FF, because a padding buffer
at FF takes about 0.6 of its SS delay while the trunk's wires keep more of theirs, and
inside each group the builder's leaves spread further. The changes (891c64d):

- each group is padded with a mix of LVT, SLVT and RVT buffers chosen to meet one
  target at SS and at FF, the target being the slice pins plus the slices' mean
  register latency,
- the south channel's units and the L2 port take their clock from the trunk's
  centre down a return path, rather than beside the pin with 25 to 33 pads,
- every early leaf of the hub, south, L2-port, ring and spine groups is padded to its
  group's 75th percentile, registers on branch nets at their own pins, and late
  leaves get SLVT drivers,
- the reset controller's registers above the south channel join the tree of the
  spine or hub they stand in, and spine 3's hub-side column is fed by a buffered
  path instead of 310 um of the centre's net,
- the L2 port stands 15 ps early at FF for the hold of ``l2_req_ready``.

Trials on the tree stage, placement estimate, after balancing and before repair (the
first four with the slice views of 3eee2ee):

=========================== ========== ========== ================== ==================
tree stage                  groups SS  groups FF  top registers SS   top registers FF
=========================== ========== ========== ================== ==================
4452c79 (before)            22.8 ps    65.7 ps    148.8 ps           not measured
trial 1, SS and FF mix      12.3 ps    24.1 ps    not measured       not measured
trial 2, leaf balance       12.7 ps    19.1 ps    94.4 ps            53.2 ps
trial 4, fixed targets,     12.3 ps    19.4 ps    44.8 ps            29.0 ps
branch nets, spines
891c64d, new slice views    15.1 ps    27.1 ps    51.6 ps            31.6 ps
=========================== ========== ========== ================== ==================

In the last row the top's insertion delay fell from about 990 to 760 ps at SS,
because the slice's registers now arrive 297 ps after its pin instead of 450. The tree
stage needed 4,595 hold buffers, and ended at -33.8 ps of setup and +10.0 ps of hold.

Top placement and global route
------------------------------

The layout picture of 4452c79 showed the hub's cells packed into the lowest 80 um of
its fence, toward the notch's corner, where global route overflowed by 151. A first
rebuild (RTL of 8aa7c67) placed the top at a density of 0.35 instead of 0.60, spread
the request pins to sixteen tracks and drew a 0.05 um routing halo inside the notch's
edges. The corner's overflow fell to 88, but the spine feet in the south channel
overflowed by 371 (453 in all), because the fill stages' cells spread up the narrow
spine channels. That run was stopped, and the density went back to 0.60 with the pins
and the halo kept.

With the density back at 0.60, ``make top-global-route`` (891c64d, eight threads)
gave:

=============================== ================= ================= =================
stage                           4452c79           density 0.35      891c64d
=============================== ================= ================= =================
overflow after four rounds      197               453               111
hub's corner (report's regions) 151               88                107
L2 port                         53                2                 20
spine 1's foot and fill port    15                149               0
spine 0's foot                  5                 222               7
setup after repair (ps)         -59.0             stopped           -50.4
hold after repair (ps)          +7.7              stopped           +14.8
hold buffers at global route    not recorded      stopped           2,507
overflow after the repairs      not recorded      stopped           152
stage time                      1,726 s           stopped           3,696 s
=============================== ================= ================= =================

The regions' figures are sums over the congestion report's entries, which do not add
up to the stage's total. The repair's 2,507 hold buffers, with 20 ps in hand, took most of the hour and raised
the overflow back to 152, again in the hub's corner. Setup had been met after the
setup repair (+0.1 ps); the worst path at the end runs from the ring node's bus address
register to the configuration registers' read data in the hub (-50.4 ps), on wires that
the last incremental route detoured. The corner's overflow lies at the top of spine 1's
channel beside slice 2 (y 218 to 221 um) and at the notch's inner corner (y 233 to 236
um), where both pin rows started 1 um from the corner. A scratch run with both rows
starting 6 um from the corner (same flow otherwise) overflowed by 140 before its repair,
141 of it in the corner, so the pins were left where they are and that run was
stopped. The detailed route was started on the database of 891c64d although it has
overflow, to measure the route and its violations; it had not ended when this record
was written.

Routed ECO on the slice
-----------------------

The last session's trial of adding cells on the routed top was stopped because the
detailed router rerouted every net (726,806 violations at 20% of its first pass). On
the routed slice of 3eee2ee we found why. The route stage leaves a guide on every net
and ``global_route -end_incremental`` keeps them all, so the router assigned tracks to
every net again (456,387 guides read, against 457,826 in the top's own full route).
With the other nets' guides cleared, track assignment took only the changed nets, but
the first pass still ran at the memory and pace of a full route. The trial had also
extracted parasitics in its own session, which stripped the router's patches from
52,467 of the slice's 77,397 nets.

What did route only the changed nets was to hold every other net's wires as special
wires while the router ran, and to put the real wires back after it. A hold repair
with 8 ps in hand (33 buffers and 2 upsized inverters, 69 nets) routed in 435 s with
4 shorts against held wires; a second round with those 4 nets added routed 73 nets in
333 s with none, and the other 77,357 nets came back identical. The recipe's scripts
are not in the flow yet, and the result was not timed or signed off.

Clock groups on the global route's parasitics
---------------------------------------------

The padding was chosen on the placement estimate. We timed the group medians of the
top of 891c64d again, once on its tree-stage database with the placement estimate and
once on its global-route database with the global route's parasitics (a scratch
session, SS and FF loaded, groups taken from the root each register hangs on):

=================== =============== =============== =============== ===============
group               SS, placement   SS, global      FF, placement   FF, global
                    (ps)            route (ps)      (ps)            route (ps)
=================== =============== =============== =============== ===============
hub                 769.1           799.1           482.2           505.0
L2 port             762.1           793.3           469.9           494.3
south               759.9           800.9           482.6           514.7
ring                765.5           807.7           490.0           523.5
spine 0             762.0           807.4           487.5           523.5
spine 1             762.0           798.6           483.8           512.6
spine 2             760.7           815.8           485.1           531.0
spine 3             758.9           797.9           490.6           521.4
pair 1 (pins plus   773.7           797.0           487.9           507.1
latency)
pair 2              767.2           817.6           495.7           538.5
=================== =============== =============== =============== ===============

Every group comes later on the global route's wires, by 23 to 55 ps at SS, and the
groups that were within 15.1 ps at SS and 27.1 ps at FF spread over 29.2 and 44.2 ps.
This is review finding C6 seen at global route: the tree must be balanced again on the
routed wires (at global route, where padding can still be added) before the skew
through the hierarchy can be judged. A scratch trial of such a balance, run inside the
global-route stage after its first route with the same mix of flavours, found pair 2
(spine 2's slices) latest at both corners, so the targets left most groups one pad or
none; the estimate taken again after the pads stopped with EST-0104. That trial was
not pursued and nothing of it is in the flow.

Review of the new clocking
--------------------------

One review of the new clocking architecture, by a session that had no part in it,
found eleven faults (C1 to C11 in the design review). C1 (spread inside groups), C3
(spine 3's side column on the centre's net), C4 (the reset controller's strays), C8
(the top built on the old slice views) and C9 and C10 (views and specification out of
date) were mended before the rebuild above. C2, C5, C6, C7 and C11 are open; C6 says
that the padding is chosen on the placement estimate, while on the routed top of
4452c79 the group medians moved by up to 62 ps against each other once extracted.

Not done or not checked
-----------------------

- The top was not detail-routed, extracted or signed off on these changes, and no
  flat timing ran on them. The top's figures above are estimates.
- The L2 port's input hold is squeezed by the 5% derate on an unshared clock path of
  about 760 ps: on trial 1, ``l2_req_ready`` had 3.8 ps of setup at SS and -11.1 ps of
  hold at FF before the 15 ps offset.
- Shift mode was not measured on the top's trials.

Next
----

1. Balance the top's clock groups again at global route, on its parasitics, where
   padding can still be added and routed incrementally, and add the SS offset of the
   L2 port (review C8); then route, and check the groups on the SPEF before the ECO.
2. Give the fill router's port registers a group of their own (C2), place the ring
   clock's leaf buffers beside their registers (C5), and write the slice's views at
   the top's pin slew (C7).
3. Clear the hub corner's overflow before the detailed route. Neither a lower density
   nor pins moved off the corner did it; the corner carries spine 1's and spine 2's
   buses into the hub.
4. Put the routed-ECO recipe into the flow for the last hold and slew fixes.
5. Sign off the top, run flat timing on both rebuilt levels, and run make
   ir-hierarchy once both levels' sign-off power is taken over the steady window.

