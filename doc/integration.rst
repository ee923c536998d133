===============================
falconet-tex integration notes
===============================

Each shader cluster holds one ``falconet_tex``, so the GPU places 48 of them. The
top is an L around the cluster's L1 texture cache, which sits in the notch at the
north-east corner. Inside the L stand eight copies of the hardened slice
``falconet_slice`` and the top's own logic (the hub, the spines and the channels).
The L1 cache meets the top on the notch's two inner edges, L2 on the south edge,
and the register ring and the test controller on the west edge. Power comes only
from bumps on M9.

The top is **not signed off**. Its last finished layout is that of commit 4452c79
(RTL of adac0bc), whose whole sign-off run ends in SIGNOFF FAIL, and the items still
open are listed at the end. The slice has since been rebuilt with a structured clock
tree (layout of 0978f41, RTL of 8aa7c67), and that layout passes its whole sign-off
run, last on the workload of df54e43 (8ca1002); figures that name the slice of
3eee2ee come from its earlier layout. The top has been rebuilt on that slice with a
new clock tree, but has reached global route only, so the top's figures below are
still those of 4452c79. Its outline, pins and port budgets are as given below (floorplan
of 891c64d, which the rebuilt top keeps). Every figure
below names the run it comes from.
Figures that rest on the SRAM macros' stated power (2.5 mW per
``fakeram_256x64`` and 1.6 mW per ``fakeregfile_64x64``) are marked as estimates.

We refer to the run records by their titles, for example "Top rebuilt after its
first sign-off". "Sign-off of 4452c79" is the top's whole sign-off run on that
layout, and "hand-off query" is our own read of the routed database of 4452c79
(``6_final.odb``) or of the hand-off views that ``make handoff`` writes from it.


Outline
=======

The die is a rectangle with the notch kept free of cells, wires and power on every
layer. The L1 cache takes the notch, and the notch's west and south edges are the
only edges that the two blocks share.

.. list-table:: Outline, in um (hand-off query of 4452c79)
   :header-rows: 1

   * - Item
     - x
     - y
     - Size
   * - bounding box
     - 0 to 868.212
     - 0 to 455.760
     - 868.212 x 455.760
   * - notch (L1 cache)
     - 444.096 to 868.212
     - 233.856 to 455.760
     - 424.116 x 221.904
   * - south arm
     - 0 to 868.212
     - 0 to 233.856
     - 868.212 x 233.856
   * - west arm
     - 0 to 444.096
     - 233.856 to 455.760
     - 444.096 x 221.904

The slices are 137.376 x 210 um. Six stand in the south arm at y = 11.904 um and
two in the west arm at y = 233.856 um, in mirrored pairs around four vertical
spines (three in the south arm and one in the west arm). The hub sits in the west arm at the notch's inner corner, next to the
request and result pins.

Note that the LEF abstract of 4452c79 does not show the L. It covers the whole
bounding box with obstructions on M1 to M9, so a placer would keep the L1 cache
out of the notch (see Hand-off views).


Pins
====

All signal pins are 0.024 um wide and 0.4 um deep, on M4 on the west edge and the
notch's west edge, and on M5 on the south edge and the notch's south edge. The
north and east edges carry no pins.

.. list-table:: Pins by edge (hand-off query of 4452c79)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order along the edge
     - Span (um)
   * - south (y = 0)
     - M5
     - ``l2_req_valid``, ``l2_req_ready``, ``l2_req_addr[0:35]``,
       ``l2_req_tag[0:7]``, ``clk``, ``rst_n``, then a gap, ``l2_fill_valid``,
       ``l2_fill_ready``, ``l2_fill_tag[0:10]``, ``l2_fill_data[0:255]``, west to
       east
     - x 365.244 to 383.292, then 407.676 to 510.588
   * - west (x = 0)
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``,
       ``ring_in_data[0:55]``, ``ring_out_valid``, ``ring_out_ready``,
       ``ring_out_data[0:55]``, south to north
     - y 1.020 to 23.484
   * - west (x = 0)
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in[0:35]``, ``scan_out[0:35]``, south
       to north
     - y 220.764 to 234.780
   * - notch, west edge (x = 444.096)
     - M4
     - requests, see below
     - y 234.876 to 309.372
   * - notch, south edge (y = 233.856)
     - M5
     - results, see below
     - x 445.116 to 470.076

Pins of one bus stand 0.384 um apart on the south edge and the notch's south edge,
0.768 um apart on the notch's west edge, and 0.192 um apart on the west edge. The
request pins were spread to 0.768 um in the floorplan of 891c64d, so that the request
intake's cells stand back from the notch's inner corner; the layout of 4452c79 had
them 0.384 um apart.

Pin order at the notch
----------------------

We propose the order below to the L1 texture cache. It is the order of the floorplan
of 891c64d and follows the bit order of the buses, climbing from the notch's inner
corner on the west edge and running east from it on the south edge. It has not been
agreed with the L1 cache yet. The L1 cache's pins should stand at the same
coordinates on its own west and south edges, so that every wire between the two
blocks is straight.

.. list-table:: Requests on the notch's west edge, x = 444.096 um, M4 (floorplan of 891c64d)
   :header-rows: 1

   * - Pin centre, y (um)
     - Top pin
     - Direction at the top
   * - 234.876
     - ``req_valid``
     - in
   * - 235.644
     - ``req_ready``
     - out
   * - 236.412 + 0.768 k, k = 0 to 95 (309.372 for k = 95)
     - ``req_data[k]``
     - in

.. list-table:: Results on the notch's south edge, y = 233.856 um, M5 (floorplan of 891c64d, unchanged from 4452c79)
   :header-rows: 1

   * - Pin centre, x (um)
     - Top pin
     - Direction at the top
   * - 445.116
     - ``res_valid``
     - out
   * - 445.500
     - ``res_ready``
     - in
   * - 445.884 + 0.384 k, k = 0 to 63 (470.076 for k = 63)
     - ``res_data[k]``
     - out

For example, ``req_data[10]`` has its centre at y = 239.484 um and ``res_data[10]``
at x = 449.724 um.


Port budgets
============

Every top port is registered right behind its pin. The budget of a port is the time
that the path outside the block may take, counted from the clock edge at the top's
reference register. That register is the one whose clock arrival is nearest the
mean arrival of all the top's registers of that clock. Sign-off finds this mean at
957.2 ps after the ``clk`` pin at SS, 735.7 ps at TT and 605.1 ps at FF, and for
``ring_clk`` at 211.1, 165.6 and 140.3 ps (sign-off of 4452c79). Each input is
driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 10 fF. The minimum
delay outside is 0 on every port, and hold uncertainty is 8 ps.

.. list-table:: Budgets outside the block (constraints of both modes, hand-off SDC of 4452c79)
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``req_valid``, ``req_data``, ``req_ready``
     - ``clk``
     - 425 ps
     - 5,000 ps
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 375 ps
     - 5,000 ps
   * - ``l2_req_*``, ``l2_fill_*``
     - ``clk``
     - 500 ps
     - 5,000 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``clk``
     - 471.5 ps, two cycles for the chains
     - 5,000 ps
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps

.. list-table:: Reference registers, read after the SPEF (hand-off SDC of 4452c79)
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
   * - func
     - ``u_distributor/request_data[80]``
     - ``u_ring_node/access_addr[7]``
   * - shift
     - ``g_spine[2].g_stage[0].u_down/stage[137]``
     - ``u_ring_node/access_addr[7]``

For example, a request launched by an L1 flop must reach ``req_data`` within 425 ps
of the clock edge at ``u_distributor/request_data[80]``. If the cluster's tree
clocks that L1 flop at the same time as our registers, the L1 cache keeps 425 ps
for its clock to output and the wire. In the functional mode ``scan_en`` is low and
the chains carry no data, so their ports get two cycles. The reasons stand in the
top's constraints. The slice's pins meet only the top, and their budget of 450 ps
(5,000 ps in shift) is internal.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Reaches
   * - ``clk``
     - south edge, x = 382.908 um
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - the top and the eight slices
   * - ``ring_clk``
     - west edge, y = 1.020 um
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ring side of the ring node only

The block's constraints carry 30 ps of setup and 8 ps of hold uncertainty on both
clocks. All crossings between the two clocks lie inside the ring node.

The top's tree is long. At SS a rising edge at the ``clk`` pin reaches the top's
registers between 798 and 1,095 ps later, which the cluster's tree must allow for
when it balances the L1 cache's flops against ours. The slices' clock pins are
reached earlier, and the slices' own trees add their share behind them.

.. list-table:: Clock arrival after the clk pin, in ps (hand-off query and sign-off of 4452c79)
   :header-rows: 1

   * - Corner
     - Top's registers, earliest to latest
     - Top's registers, mean (sign-off)
     - Port registers, most from the mean (sign-off)
     - Slices' ``clk`` pins
   * - SS
     - 797.9 to 1,094.5
     - 957.2
     - 45.9
     - 507.2 to 604.8
   * - TT
     - 598.8 to 846.5
     - 735.7
     - 51.3
     - 391.5 to 497.1
   * - FF
     - 481.6 to 713.6
     - 605.1
     - 55.0
     - 323.5 to 433.2

.. list-table:: Arrival of ring_clk at the ring node's registers, in ps (hand-off query and sign-off of 4452c79)
   :header-rows: 1

   * - Corner
     - Earliest to latest
     - Mean (sign-off)
     - Port registers, most from the mean (sign-off)
   * - SS
     - 195.2 to 229.5
     - 211.1
     - 3.3
   * - TT
     - 153.1 to 180.0
     - 165.6
     - 2.8
   * - FF
     - 129.8 to 152.5
     - 140.3
     - 2.6

The earliest arrival is the early arrival with 5% OCV and the latest the late one,
so the spread includes the derates. Sign-off's own figure for the spread of the
top's registers is 182.6 ps. The port registers must stay within 47.2 ps of the
mean, which they miss at TT and FF (see What is not signed off). Inside a slice
the registers follow its ``clk`` pin by 340.3 to 509.8 ps at SS, 254.3 to 377.6 ps
at TT and 205.2 to 302.2 ps at FF (hand-off query of the slice of 3eee2ee). Flat
timing through both levels puts the top's flops at 848.0 to 1,030.5 ps and the
slices' at 915.2 to 1,049.8 ps at SS (run record "Top rebuilt after its first
sign-off", section Flat timing).

At TT the south group's branch drives 48 clock pins with 101.7 ps of slew against
60 ps (sign-off of 4452c79).


Resets
======

``rst_n`` resets the ``clk`` domain of the top and the slices, and ``ring_rst_n``
the ring domain. Both are active low, asserted asynchronously and released through
three-flop synchronizers inside the top, so the cluster need not align them with a
clock. ``test_mode`` holds both synchronized resets released.

.. list-table:: Minimum reset lengths (falconet-tex specification, section Minimum reset lengths)
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n`` alone
     - 16 ``clk`` cycles (15.1 ns)
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles (80 ns)
   * - both together
     - low together for 8 ``ring_clk`` cycles

Resets may be asserted at any time and in any order. L2 must be idle whenever both
are asserted together, because the L2 tracker is cleared then and would take a
late beat for a new one. A core reset alone keeps the tracker, and the top accepts
and drops the beats of requests made before it.

On release the top orders its own logic behind the slices. With S the ``clk`` edge
at which the synchronized core reset rises (the third edge after ``rst_n`` rises,
or the fourth):

.. list-table:: Release of the core reset (falconet-tex specification, section Slice reset and release order)
   :header-rows: 1

   * - Edge
     - Event
   * - S + 3
     - the slices' ``rst_n`` pins are high
   * - S + 4
     - the slice logic and the top's logic behind the ports leave reset
   * - S + 6
     - first edge at which ``req_ready`` and ``l2_fill_ready`` can rise

A ready or valid that the block drives can complete a transfer only at the first
two ``clk`` edges after ``rst_n`` falls, and then stays low until the release has
ended. The ring domain releases at R + 3, and ``ring_in_ready`` can rise at R + 4,
R being the ``ring_clk`` edge at which its synchronized reset rises. What each
reset clears is in the falconet-tex specification, section What each reset does.


Register ring
=============

The ring enters on ``ring_in_*`` and leaves on ``ring_out_*`` at the west edge, one
56-bit packet ``{cmd[3:0], hop[3:0], addr[15:0], data[31:0]}`` per transfer on
``ring_clk``. A node executes a read or write request whose hop count is 0 and
puts its response in the request's place with hop 0. It forwards any other
request with the hop count lowered by one, and it forwards every response and
every unknown command unchanged, whatever its hop count. A response therefore
passes the following tops untouched and reaches the host as it was sent.

A request sent with hop h is executed by the (h + 1)-th top downstream of the
host. The hop field has 4 bits, so one host reaches at most 16 tops, and 48 tops
on one ring cannot all be addressed. We propose three rings of 16 tops, each with
its own host port, or a wider hop field agreed before the next RTL change. The
ring's latency per top has not been measured.

While a top's core is in reset, a request executed there gets an error response
(``cmd`` 4'hD, data 0) and has no effect, and the ring keeps forwarding. Near the
start or end of a core reset either outcome is possible, as the falconet-tex
interface specification, section Register ring, defines. The register map is in
its section Configuration registers. The address 0x01FF must never be written.


Scan
====

The block is full scan, except the flops of the reset synchronizers. In the shift
mode ``test_mode`` is high, ``scan_en`` is high while shifting, and both clocks run
at 10 ns. The chains enter and leave on the west edge.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock
     - Flops
     - Run
   * - 0 to 31
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - slice s on chains 4s to 4s + 3, of 3,241 or 3,242 flops each
     - slice of 3eee2ee, scan report of the flow and ``make scan-sim``
   * - 32 to 34
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``clk``
     - the top's ``clk`` domain, 8,101 scan flops over the three chains
     - hand-off query of the netlist of 4452c79
   * - 35
     - ``scan_in[35]``, ``scan_out[35]``
     - ``ring_clk``
     - the ring domain, 172 flops
     - hand-off query of the netlist of 4452c79

The shift simulation passed through all 36 chains of the routed top of 4452c79 with
the slice netlist in every slice (``make scan-sim``, 94 s, run record "Top rebuilt
after its first sign-off"). The chain order inside the top is in the flow's scan
reports, which are rebuilt with each placement.


Power
=====

The top has two supplies, VDD and VSS, at 0.7 V nominal. The bumps form one 50 um
array per rail, the VSS array offset from the VDD array by half a pitch in both
directions, with 16 um pads, and no bump over the notch. That gives 126 VDD and 113
VSS bumps on the die of 4452c79, which sign-off feeds at 1,134 and 1,017 points.
Each bump lands on the three 2 um M9 straps under it, about -6.4, 0 and +6.4 um
from its centre.

.. list-table:: Supply layers
   :header-rows: 1

   * - Level
     - Layers
   * - top
     - bumps on M9, M9 and M8 mesh, M7 straps onto the slices' M6 pins, M5 and M6
       grid over the top's cells, M1 and M2 rails
   * - slice
     - power pins on M6, M5 and M6 straps, M1 and M2 rails

Under the power-virus workload one top draws 341.1 mW at TT (an estimate), of which
313.8 mW is the eight slices, each at the 39.23 mW of its own run (sign-off of
4452c79 and the slice's sign-off of 3eee2ee). Static IR
drop, with every bump an ideal source:

.. list-table:: Static IR drop under the power-virus workload, at 1x power (estimates)
   :header-rows: 1

   * - Path
     - Budget
     - VDD
     - VSS
     - Run
   * - bumps to slice pins and the top's cells
     - 1.8%
     - 1.70% (11.9 mV)
     - 1.54% (10.8 mV)
     - sign-off of 4452c79
   * - slice pins to its cells
     - 0.6%
     - 0.38%
     - 0.42% (2.9 mV)
     - slice's sign-off of 3eee2ee
   * - both levels, added
     - 2.4%
     - 2.08%
     - 1.96%
     -

The requirement is 3% per rail at 1.25 times the power-virus power, which is 2.4%
at the workload's own power. The two levels' worst points lie in different places,
so the added figures are an upper bound, and 0.32% of VDD and 0.44% of VSS stay
unused. These figures begin at the bumps. Any drop ahead of the bumps, in the
package and the cluster's supply, is the cluster's own, outside this budget. The
worst drop of the top is at spine 0's foot, where the spine's fill stage meets the
south channel (146.9, 22.1 um).

.. figure:: ../runs/falconet_tex_ir.png
   :width: 100%

   Static IR drop of the top under the power-virus workload (sign-off of 4452c79,
   an estimate)


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL`` from
the routed databases, with a MANIFEST of checksums. It then times each Liberty view
against the routed netlist and SPEF in the same folder, one corner a session, and
prints the differences.

.. list-table:: Views (make handoff, the top at checkout c808e27 and the slice at 274c4b5, from the layouts named)
   :header-rows: 1

   * - File
     - Contents
     - Layout
   * - ``falconet_tex.gds``, ``falconet_slice.gds``
     - layout (the kit has no layout for its SRAMs)
     - 4452c79, 0978f41
   * - ``LEVEL.lef``
     - abstract: pins, obstructions, power pins
     - 4452c79, 0978f41
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models
     - 4452c79, 0978f41
   * - ``LEVEL.v``
     - gate-level netlist, the slices as cells in the top's
     - 4452c79, 0978f41
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics (the kit's extraction rules have one process corner, so the
       three files are equal)
     - 4452c79, 0978f41
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, read after the SPEF
     - 4452c79, 0978f41
   * - ``falconet_tex_ir.png``
     - the IR map above
     - 4452c79

The top's layout has the RTL of adac0bc and the slice's that of 8aa7c67. The views have
these known faults:

- The top's LEF covers the notch with obstructions on every layer, and its power
  pins are small shapes at the die's west and east edges on M8, M6, M2 and M1, not
  the M9 straps that the bumps land on.
- The top's Liberty views give ``clk`` a min clock tree path above the max (839.9
  and 576.0 ps at SS), while its registers lie at 797.9 to 1,094.5 ps. A cluster
  tree that balances on the mean of these figures (708 ps) would clock the top's
  registers about 250 ps after the L1 cache's.
- The setup arcs of both levels ask for less than the routed timing with 5% OCV,
  and the clock-to-output arcs a little more.

.. list-table:: Liberty view less routed timing, in ps (make handoff; top: layout of 4452c79, checkout c808e27; slice: layout of 0978f41, checkout 274c4b5)
   :header-rows: 1

   * - Figure
     - Level
     - SS
     - TT
     - FF
   * - input setup, 8 ports
     - top
     - -70.2 to -34.5
     - -53.1 to -26.7
     - -42.9 to -21.8
   * - clock to output, 8 ports
     - top
     - +9.4 to +11.1
     - +5.9 to +7.2
     - +3.9 to +5.0
   * - ``clk`` insertion, min and max
     - top
     - +42.0, -518.5
     - +31.5, -373.0
     - +25.3, -301.1
   * - ``ring_clk`` insertion, min and max
     - top
     - +10.3, -11.0
     - +8.1, -8.6
     - +6.8, -7.2
   * - input setup, 9 ports
     - slice
     - -22.5 to -11.3
     - -16.0 to -8.4
     - -12.7 to -6.8
   * - clock to output, 6 ports
     - slice
     - +9.3 to +9.4
     - +6.4 to +6.5
     - +4.7 to +4.8
   * - ``clk`` insertion, min and max
     - slice
     - +20.1, -24.3
     - +14.4, -16.1
     - +11.0, -13.0

A negative setup difference means that the view lets data arrive later than the
layout allows. Until the views are mended, the integrator should take the port
budgets and clock arrivals of this document rather than the top's Liberty.


What is not signed off
======================

The whole sign-off run of the top on the layout of 4452c79 ends in SIGNOFF FAIL
with 21 checks passed. The items below stay open, each with its figure from that
run or from the project's own checks.

.. list-table:: Open items (sign-off of 4452c79 unless named)
   :header-rows: 1

   * - Item
     - Figure
     - What the integrator sees
   * - setup
     - -3.4 ps at SS, one endpoint in the L2 arbiter
     - none at the ports
   * - hold
     - -7.6 ps at SS (6 endpoints), -18.3 ps at TT (36), -27.3 ps at FF (97),
       from the distributor and result merge into spine 1
     - none at the ports
   * - clock slew
     - 101.7 ps at TT against 60 ps, 48 pins of the south group
     - none at the ports
   * - port skew
     - 51.3 ps at TT and 55.0 ps at FF against 47.2 ps, the fill router's
       registers early at FF
     - L2 fill registers up to 8 ps outside the budget's assumption
   * - data slew
     - 6 pins over 0.32 ns at SS, worst 0.615 ns on the L2 arbiter's wire to the
       L2 port
     - none at the ports
   * - routing
     - 2 spacing violations (M2, M4) at x = 444.08 um, y = 243.72 and 246.43 um,
       beside the request pins
     - the notch's west edge, next to ``req_data``
   * - n-well taps
     - 6,408 reported in the mirrored slices, while each n-well holds a tap
       (``make check-wells`` passes), held to be a fault of the check
     - none
   * - throughput goal
     - met since: 0.7807 results per cycle against 0.78 (``+test=workload`` in the
       slice's sign-off of 8ca1002, RTL of 8aa7c67, with L2 at 0.9947 beats a cycle)
     - none
   * - flat timing
     - setup -50.4 ps at SS, hold -27.8 ps at FF, skew 181.0 to 201.8 ps through
       the hierarchy against 100 ps
     - none at the ports
   * - slice utilization
     - met since: 53.80% placed against 54%, 55.35% routed (layout of 0978f41;
       57.26% routed on 3eee2ee)
     - none

The power figure and the IR drop rest on the SRAM macros' stated power, and the
timing of paths through the SRAMs rests on their typical-only Liberty scaled to SS
and FF, so all of these are estimates.
