Reset crossings mended, top rebuilt on them
===========================================

Two faults of the top's reset logic were mended in 39d806b, each with a bench test
that fails on the RTL of 8cdae72. The slice's RTL did not change. The slice was built
again from the committed files on a new machine and signed off, and the top was
rebuilt up to global route on the mended RTL. This record covers the faults, the
tests, the two stops of the tree stage that the new RTL brought out, and a trial that
opened M7 over the slices to the top's global router and was taken back.

Ring write answered 4'hD yet taken
----------------------------------

The clk side of the ring node cleared its request synchronizer with the core's late
reset, so for two edges after the release it read 0 whatever the ring side's request
was, armed itself at once and then executed a request that had been raised before the
reset. The ring side had meanwhile seen the core down and answered 4'hD. With the
synchronizer following the request through the reset, as first tried, a narrower
window was left. A request that the ring side raises on its stale view of the core
can reach a clk side that has already left a short reset and armed, while the ring
side sees the core-up flag's late dip and answers 4'hD. The ring side now answers a
raised request with 4'hD only once the flag has been low for four ``ring_clk``
samples. The dip of a minimum-length core reset lasts at most three, so the clk side's
acknowledge arrives first and the access is answered 4'hA. All three synchronizers
of the crossing now have no reset.

``+test=reset_crossings`` writes FLOOR, SHARE[5] and DESC[13] in turn while
``rst_n`` falls from 16 ns before to 24 ns after the write's transfer, in 0.5 ns
steps, with ``rst_n`` low for 16 cycles. The outcome line of each RTL (W: 4'hA with
the written value, C: 4'hA with the reset value, R: 4'hD with the reset value, X: 4'hD
with the written value)::

    8cdae72        RRRRRRRXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXCCCCCCCCCCCCCC
    synchronizers  RRRRRRRXXXXRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRCCCCCCCCCCCCCC
    39d806b        RRRRRRRWWWWWRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRRCCCCCCCCCCCCC

The second row is the RTL with only the synchronizers mended. Its four X fall at
-12.5 to -11.0 ns, and the first sweep that the test was written with (-4 to +24 ns)
did not reach them.

Two resets apart that cleared the L2 tracker
--------------------------------------------

Each synchronized reset falls with its pin and rises three clk edges after it, and
the tracker clear took any overlap of the two. Resets 0, 1 or 2 clk cycles apart at
the pins, never low together, therefore overlapped for 1 to 3 cycles inside and
cleared the count while L2 still owed beats. The clear now needs both synchronized
resets low for 16 consecutive cycles, from a shift register that is defined from
power-up. Held together for the specified 8 ``ring_clk`` cycles they overlap for more
than 80.

The same run then holds 48 L2 beats across a ring reset and a core reset 0, 1, 2, 3
and 6 cycles apart, in both orders, and once both together. On 8cdae72 the cases 0 to
2 cycles apart fail in both orders, for example::

    ERROR cycle 921 (868.031 ns): ring_rst_n then rst_n, 0 clk cycles apart: L2 request
    0f1a08200 on tag 00 while 48 beats from before the resets were due, 8 of them on this tag.
    ERROR cycle 1896 (1788.217 ns): ring_rst_n then rst_n, 0 clk cycles apart:
    INVALIDATE_BUSY still set after 8 STATUS reads, so the L2 tracker count is not back at zero

The whole run fails on 8cdae72 with 238 failed checks and passes on 39d806b. Sign-off
allows 12 bench runs, so both parts are one run. Its joint case first used the
bench's ``both_reset``, whose fall of ``rst_n`` landed exactly on a clk edge in this
run (32,111.507 ns). The bench then counted that edge as E1 while the block took the
next one, and the port check failed at E3. The case now lets both resets fall a
fraction of a clk period after an edge (c80b732).

======================= ============ ============== ===================================
run                     RTL          bench          result
======================= ============ ============== ===================================
reset_crossings         8cdae72      c80b732        fail, 238 checks
reset_crossings         39d806b      c80b732        pass, seeds 12, 13, 14
all 12 bench runs       39d806b      c80b732        pass, 44.2 s of CPU (machine loaded)
top lock, design, bench 39d806b      c80b732        pass, the runs took 55 s in all
======================= ============ ============== ===================================

Tree stage on the new RTL
-------------------------

The tree stage stopped twice on the rebuilt top. The builder's clock net repair put
a repeater (``wire5977``, BUFx16f) between the hub root and the hub's gated and free
trees, and ``hub_subroots`` found only one tree under the root. It now looks through
a lone buffer. Then the 19 new flops made chains 32, 34 and 35 odd (2,877, 2,877 and
175 flops), so ``flow/scan.tcl`` put an inverter before their ``scan_out``, and the
scan hop walk did not reach the port. Its end checks now pass that inverter
(1229d56).

M7 over the slices
------------------

OpenROAD's global router takes tracks of the layer just above a block's
obstruction, and all of them when that layer is the highest signal layer. On a small
case with a stand-in slice of the same size and obstruction, M7 over the block had
0.01 free tracks a gcell against 4.70 beside it. The loss followed the M6 obstruction
alone: the power pins, the top's M7 straps, the layer adjustment and the macro
extension changed nothing. With M6 left out of the abstract and a top-level M6
obstruction of the same extent in its place, M7 over the block had 4.70, pdngen put
the same M6 to M7 vias on the slice pins, and the detailed route had no violation and
no M1 to M6 wire over the block.

On the rebuilt top this was tried as c1087ac and taken back in e0abbb0:

================================= ========= ========== =========== ====================
run (RTL of 39d806b)              WNS (ps)  hold (ps)  overflow    M7 demand / capacity
================================= ========= ========== =========== ====================
placement, M7 open                -2.3      +17.3 (SS) not routed  not routed
tree stage, M7 open               -33.4     +10.0      not routed  not routed
first global route, M7 open       -85.9     -2.9       115         27,435 / 4,342,736
global route after repair         0.0       +10.0      see below   not measured
================================= ========= ========== =========== ====================

The top's nets used 0.63% of M7, since placement's repeaters stand in the spines and
no net runs straight across a slice. The overflow (M6 76, M4 32, M2 7) lay at the
pin gcells of the R0 slices, x = 144, 431 and 718 um, on the spines' last stages,
where the top-level obstruction replaced the block's. The congestion reports of the
two incremental routes after repair were not written, so the overflow left after
repair is not known. With nothing to gain on M7 and the pin gcells worse, the flow
went back to the block's own obstruction.

The top built again on the mended RTL
-------------------------------------

The machine was replaced, and the build with it, before the run above had ended its
global route. The slice and the top were built again from the committed files, the
top with the block's own M6 obstruction (flow of e0abbb0, RTL of 39d806b, eight
threads). The slice came out with the same final figures as before (setup +7.6 ps at
SS), and the top's placement and tree stage repeated those of the M7 trial above:

================================= ========= ========== ========== ====================
stage (RTL of 39d806b)            WNS (ps)  hold (ps)  overflow   time
================================= ========= ========== ========== ====================
placement                         -2.3      +17.3 (SS) not routed 1,007 s
tree stage (2,314 hold buffers)   -33.4     +10.0      not routed 414 s
first global route                -92.1     -2.1       9          within the stage
global route after repair         -8.6      +10.1      7          1,662 s in all
================================= ========= ========== ========== ====================

The worst setup path at global route runs from the ring node's ``bus_addr_reg[1]`` to
the configuration registers' ``bus_rdata[13]``, the path that was worst in 8a2f539 at
-1.1 ps. The repair added 377 and then 45 hold buffers for 847 endpoints under its
margin.

Six of the seven overflowing gcell edges (gcells of 0.57 um, capacity 20 or 21, usage
one more) lie at x = 403.0 to 405.8 um and y = 4.0 to 7.4 um, in the last gap between
M5 strap columns before the fill pins and the column east of it; the seventh is at
slice 2's lower edge above it (capacity 5). The tree stage draws the fill tracker's 102
cells into that gap (x = 400.5 to 404.9 um), where they keep their rows, y = 6.2 to
11.3 um. The through traffic, most of it the fill bus on its way west, is then left the
rows below them, and that is where the overflow lies. The gap's column is full over
the channel's height, with the tracker's own wires in the upper rows, so moving the
tracker's cells within the gap cannot lower its demand. This was not worked on.

Detailed route probe
--------------------

A stopped route writes no violation report, so ``scripts/route_probe.tcl`` ran the
flow's detailed route on this global route (7 overflow) at 11 threads with
``-droute_end_iter 2``, which runs the router's iterations 0 to 2, and wrote the
report (PROBE_ITERATIONS=2; the script's message then still said "after 2
iterations"). Its database ran into a script edit made during the run and is not
used.

========== ============ =========================================================
iteration  violations   earlier routes (5aa0153 / 6344ab2)
========== ============ =========================================================
0          15,886       16,898 / 17,465
1          2,900        3,369 / 3,333
2          2,557        2,836 at 60% / not reached
========== ============ =========================================================

The probe took 5,734 s with a CI run beside it for its last 45 minutes. Of the 2,557
violations, 1,266 lie in one narrow column of the hub, x = 380.0 to 392.0 um and y =
243.0 to 298.2 um, and most of the rest in the hub around it and along the spines'
pin edges. By type: 531 end-of-line keep-outs on M2, 522 metal spacings on M3, 216 on
M2, 267 shorts on M2 and M3, 100 cut spacings on V3. Drawn by
``scripts/congestion_map.tcl`` (violations in magenta):

.. image:: falconet_tex_violations_probe.png

The hub column
--------------

The hub column holds the distributor's order FIFO (256 entries of 4 bits, each
entry's four registers under a clock gate of their own, and a 256-to-1 read
multiplexer). Read from the global route's database (``5_global.odb``): 2,294 cells
stand in the column, 919 of them the FIFO's, 737 of them scan flops, and their area
fills 447 of its 662 um2 (68%), while the hub's fence as a whole is 10.4% full (2,889
um2 of cells in 27,824 um2, as the placer's log gives it). The FIFO's 1,305 cells lie
in x = 376.0 to 399.5 um, y = 238.7 to 299.4 um. The placer packs this one densely
wired cluster to its target density of 0.60 wherever it puts it, so the multiplexer's
wires and the flops' pins crowd one narrow column of the hub's wide and nearly empty
slot. The global router sees none of it: its overflow on this route lies at the fill
tracker's gap alone.

Three scratch placements of the same top tried to spread the FIFO (runs table, rows
after "top route probe, mended"; the FIFO's cells counted in the column on each
placement):

- A padding of 8 sites each side on the FIFO's cells (``set_placement_padding
  -instances``, set before global placement) left the FIFO where it was (914 cells in
  the column, x = 375.8 to 399.5 um): the global placer of this kit's OpenROAD does not
  read that padding. Stopped after the tree stage (-21.0 ps setup).
- The global placer's routability mode (``-routability_driven``) inflated cells by
  10% in all and moved the FIFO up to y = 249.2 to 326.7 um, 536 of its cells in the
  column. It also pulled the reset controller's new overlap counter apart, 200 ps of
  wire between its gates (-60.4 ps at placement, -62.9 ps after the tree, 3,348 hold
  buffers). The global route left 11 overflow, all on the west strip at x = 10.8 to
  12.0 um, y = 221.7 to 232.6 um, and setup -11.1 ps after its repair.
- A padding of 4 sites each side on every cell (``global_placement -pad_left 4
  -pad_right 4``) left 420 of the FIFO's cells in the column, but the read
  multiplexer grew long: -84.4 ps at placement from the FIFO's read pointer to its
  head register, -59.9 ps and TNS -1,234.8 ps after the global route, 6 overflow.

``scripts/route_probe.tcl`` ran iterations 0 to 2 (11 threads, 5,262 s) on the
routability mode's global route: 15,511 / 2,425 / 1,853 violations, against 15,886 /
2,900 / 2,557 on the packed FIFO. Counted from the two reports by the lower-left
corner of each violation, 1,089 of the 1,853 lie in the FIFO's box x = 376 to 400 um,
y = 238 to 335 um (1,622 of 2,557 before), and 524 in the old column (1,269 before).

None was adopted, and none was routed to the end. The FIFO's read path is short of
slack when the FIFO is spread and its wires crowd the hub when it is packed, so the
cure lies in the FIFO's structure or in a placement that keeps the read multiplexer
together while the registers spread; neither was tried.

Detailed route
--------------

``make top-route`` on this global route (flow of e0abbb0, ``-droute_end_iter 64``, 11
threads), started with the build's databases of the stages before it; for about two
of its hours the scratch placements above ran beside it on four and three threads.
Iterations 0 to 2 repeat the probe's counts exactly.

========== ================ ============ ===========
iteration  kind             violations   time (min)
========== ================ ============ ===========
0          optimization     15,886       23.7
1          optimization     2,900        41.8
2          optimization     2,557        33.6
3          optimization     521          27.7
4          optimization     191          19.3
5          optimization     121          11.4
6          optimization     93           9.3
7          guides tiles     82           4.1
8          guides tiles     79           4.0
9          guides tiles     79           4.3
10         guides tiles     78           2.9
11         guides tiles     75           2.6
12         guides tiles     75           2.7
13         stubborn tiles   52 at 70%    28.8 at 70%
========== ================ ============ ===========

Iterations 0 to 12 took 187 minutes, about 3.2 hours with the stage's reading and
track assignment. The first stubborn-tiles iteration reached 70% with 52 violations in
28.8 minutes and had not passed it 30 minutes later, ten times as long as the
guides-tiles iterations before it, as on the route of 6344ab2; the router goes on to
iteration 64. So the route writes no database within a working session, and we
stopped it 13,566 s after its start. The router
writes its violation report only at the end, so where the last violations lie on
this route is not known; on the probe, half of them lay in the hub column.

The top's route stage now stops the router after iteration 12
(``flow/top/detail_route.tcl`` wraps the flow's stage and sets
``-droute_end_iter 12``), so that it writes its database with the violations left,
about 75 on this global route, in about 3.3 hours. The later stages and
sign-off then measure that layout, and sign-off's DRC check judges the route. The
wrapper was seen to fail when the flow's stage gives no ``-droute_end_iter``.

Bounded route and finish
------------------------

``make top-final`` with the slice's stage hashes held, on the same global route (flow
of 0c2ed84, which differs from e0abbb0 only in the route stage's wrapper), 11 threads
for the route and eight for the rest, alone on the machine. The route repeats the
counts of the stopped route exactly: 15,886, 2,900, 2,557, 521, 191, 121, 93, 82, 79,
79, 78, 75 and 75 violations after iterations 0 to 12, 10,191 s for the stage (2 h 47
min in the router, 22.9 GB at its peak), and the database is written with 75 left.

================ ===========================================================
where            violations of the router's report (75)
================ ===========================================================
west edge        56: shorts, spacing and end-of-line items on M4 (one on M3
                 and V3) between the ring, ring_clk and scan ports and VDD,
                 x = 0.43 to 0.54 um, y = 1 to 23 and 221 to 235 um
south edge       12: l2_fill_data ports on M5 against the ends of VDD straps,
                 y = 0.47 to 0.52 um
order FIFO       6: M2 spacing inside the packed flops of the hub column
elsewhere        1: res_data[7] on M5 against a strap end at (448.6, 233.4) um
================ ===========================================================

On the west edge the first M5 strap runs 0.43 um in from the die's edge and drops
onto every rail through a stack of VIA23, an M3 pad, VIA34 and VIA45, one stack every
0.54 um, so each port on M4 meets a column of pads as it leaves its pin. On the south
edge some L2 fill ports sit on M5 right under a strap, which starts 0.52 um in from
the edge. The patch stage (clock balance only, as before) and the ECO then ran, and
the flow's final report read setup +5.6 ps at SS and hold -3.3 ps at FF (TNS -10.0
ps), after 39 padding swaps in the patch and 130 threshold swaps in the ECO (setup
-36.7 ps before them).

Sign-off of the routed top
--------------------------

``signoff run signoff/falconet_tex.toml -j 12 --record`` on that layout (about 58
minutes, alone on the machine) ended in SIGNOFF FAIL with 22 checks passed. ir, drc,
lvs and clocks failed; routing, slack and electrical stood on their pending rows.

============ ===================================================================
check        result (layout of 0c2ed84, before the port edits below)
============ ===================================================================
slack        setup met in every mode and corner (+5.6 ps at SS); hold -3.3 ps
             at FF, 5 of 21,103 endpoints: scan shift paths from the result
             merge's port registers through three hold buffers of the slowest
             flavour into spine 1's first stage, whose clock arrives 78 ps
             later at FF; the launching register is also the end of the
             worst setup path (+5.6 ps), so a slower flavour there is ruled out
clocks       every item met: clock slew 54.7 ps at TT against 60 ps, port skew
             28.6 ps at FF against 47.2 ps; the check failed only because its
             pending row, which no longer had anything under it, was still there
electrical   data slew over 0.32 ns at 21 pins at SS, worst 0.3405 ns, on the L2
             arbiter's long wire toward the L2 port and spine 3's fill heads
ir           2.02% on VSS and 1.84% on VDD against 1.8%, at the fill router's
             cells by the L2 port (442.7, 12.2 um)
routing      the router's violations at both edges, and 19 shorts to VDD
lvs          1 short (VDD to three ring ports), and the wells item (``tool:``
             row): 6,424 n-wells without a tap
drc          59 markers in 801 of 4,002 windows, all at the west edge's ports
             (M4 bends, M4 and V3 spacing)
power        361.97 mW under the power-virus workload (an estimate, from the
             macros' stated power)
goals        bench_pixels_per_cycle 0.7807, met
============ ===================================================================

Power vias and strap ends at the ports
--------------------------------------

The patch stage's top hook now starts with ``flow/top/pin_vias.tcl``. It reads the
router's report and, for each violation between a signal and a supply on M3, M4 or
their cuts, deletes the power or ground via stacks within 0.3 um of it; for each on
M5, it deletes the VIA45 at the end of the strap that the violation touches and cuts
the strap back to its next via. The rails keep their stacks on the other straps (one
every 5.4 um) and the straps their vias to M6, and the stage checks both grids after
the edit. On the route above it removed 283 stack shapes and cut back 15 strap ends
at 69 of the 75 violations. The router's checker, run in a fresh session on copies
of the route, found 56 violations in the west edge's two port groups before and none
after, and 11 along the L2 port before and none after (4 self-spacing items on one
net there are found with that check box on the unedited copy as well; the router's
own report does not list them). The step fails on a report that is missing or that it
cannot parse in full (both seen).

The ECO's SS session also swaps to SLVT the driver of each data net with a pin above
300 ps of slew. On this layout that was 17 drivers: 200 pins above 300 ps before, 21
after, with setup and hold as before (+5.6 and +7.0 ps at SS). The worst pins (spine
3's fill heads at 337.6 ps, the L2 arbiter's wire at 332.3 ps) are left; their
repeaters need a larger size, that is a new route.


Sign-off after the port edits
-----------------------------

``make top-final`` from the patch stage on (flow of b67e7f9), then ``signoff run
signoff/falconet_tex.toml -j 12 --record`` (about 60 minutes, alone on the machine):
SIGNOFF OPEN, 24 checks passed; routing, ir, lvs, slack and electrical stood on their
pending rows.

============ ===================================================================
check        result (layout of b67e7f9)
============ ===================================================================
drc          passed: no marker in the 801 windows that the deck ran on
lvs          the short to VDD is gone; the wells item (``tool:`` row) reads
             6,424 n-wells without a tap as before
routing      one item left: res_data[7] on M5 against the VDD strap end at
             (448.6, 233.4) um, which the cut missed because the strap's last
             via there is a VIA56 that the cut did not count
slack        as before: setup +5.6 ps at SS, hold -3.3 ps at FF on 5 endpoints
electrical   5 pins over 0.32 ns at SS (worst spine3_fill_head76/A 0.3376 ns), 1
             at TT and FF (wire5970/A 0.3286 and 0.3281 ns)
ir           VSS 2.02% at the fill router's cells (442.7, 12.2 um), as before;
             VDD 3.73% at the L2 fill ports' input buffers (464.3, 0.54 um),
             against 1.84% before the edits
power        361.97 mW; goals met (bench_pixels_per_cycle 0.7807)
============ ===================================================================

The VDD figure came from the edits themselves. The eleven VDD straps along the L2
port had each lost the VIA45 on the first VDD rail (y = 0.54 um), so that rail was fed
only from the straps at 432.4 and 497.2 um, 55 um apart; 169 cell pins on it read over
1.8%. The stack removal at the west edge had taken every stack within 0.3 um of a
violation, on both straps and on the neighbouring rails of both nets, and the rails
there read 2.06% (VDD) and 1.99% (VSS) at (0.8, 227.9) um. The VSS figure at the fill
router is the old one: the spine's rows run from 433.19 to 443.02 um, while its outer
straps stand at 432.24 and 443.04 um (VSS) and 432.43 and 443.23 um (VDD), just
outside the rails, so each rail of a spine hangs from the one strap of its net in the
middle of the spine; the drop rises from 1.32% at that strap (437.7 um) to 2.02% at
the rail's east end.

Narrower stack cuts, M3 joins and rail feeds
--------------------------------------------

The patch stage's power edits were changed on the cause of each figure above, in
``flow/top/pin_vias.tcl`` and the new ``flow/top/rail_feeds.tcl``:

- A violation on M3, M4 or their cuts now removes only the stacks whose pieces its
  box touches (within 2 nm), not every stack within 0.3 um: 140 shapes of 35 stacks
  on the route above, against 283.
- A violation on M5 cuts back only the strap whose end it touches, until that end
  lies 0.08 um from it (a wide M5 wire's spacing is 0.072 um), with every via that
  reaches into the cut, a VIA56 included. The strap beside res_data[7] is now cut to
  233.303 um.
- Each rail that lost its stack on a strap (43 on the route above: 32 at the west
  edge, 11 along the L2 port) gets an M3 join of the kit's least width from its pad,
  rebuilt where it went, to the nearest whole stack of its net on the same strap,
  within three rails.
- Each M2 rail whose end stops short of a strap of its net within 1.2 um gets an
  extension to that strap and the strap's stack of VIA23, M3 pad, VIA34 and VIA45,
  copied from pdngen's own stacks: 4,674 such rail ends at the spines' edges.

Every new shape is then checked by the router's checker, in a fresh session on a copy
of the edited database (the checker keeps the design it first read), on tiles of up to
20 um around the new shapes. A feed with a supply violation at it is taken out; a join
is moved across the pads (centre, east, west) and then taken out; the check repeats
until no supply violation touches a new shape. In a scratch session on the route
above (eight threads, 27 minutes; the patch stage of the flow repeated every count),
the first check found 5,145 supply violations,
nearly all shorts and spacings between the extensions or M3 pads and signal wires in
the margins between the spines' rows and the slices; 2,523 of the 4,674 feeds and 38
of the 43 joins (15 of them moved across the pads) were kept after four checks, with
none left at them. At spine 1's foot, where the fill router's cells read the VSS
figure, the east-edge feeds from 12.15 to about 98 um were all taken out: M3 signal
wires run along the spine's edge there.

.. image:: falconet_tex_route_rebuilt.png

The routed top of 93d9ebf (``make top-final``, reports/route.png, 0.125 um a pixel
scaled to 1,600 pixels).

Sign-off after the rail feeds
-----------------------------

``make top-final`` from the patch stage on (flow of 93d9ebf, eight threads; the patch
stage's edit session took 1,633 s, most of it in the four checks), then ``signoff run
signoff/falconet_tex.toml -j 12 --record`` (alone on the machine but for a flat timing
run at its end): SIGNOFF FAIL, 24 checks
passed; routing failed only on its pending row, which no longer had anything under it
(now removed), and ir, lvs, slack and electrical stood on their pending rows. The flow's final report read setup +5.6 ps at SS and
hold -3.3 ps at FF, as before; the ECO made the same 130 threshold swaps and 17 slew
swaps.

============ ===================================================================
check        result (layout of 93d9ebf)
============ ===================================================================
routing      every item met; it failed only because its pending row, which no
             longer had anything under it, was still there (the row is removed;
             ``signoff run --only routing`` afterwards passed, 1 check)
drc          passed: no marker in the 801 windows that the deck ran on
ir           VSS 2.02% at the fill router's cells at spine 1's east edge (442.7,
             12.2 um), unchanged; VDD 1.82% at spine 1's west edge (433.5, 19.4
             um), against 3.73% along the L2 port on b67e7f9 and 1.84% before the
             port edits
lvs          only the wells item (``tool:`` row), 6,424 n-wells without a tap
slack        setup +5.6 ps at SS; hold -3.3 ps at FF on the same 5 endpoints
electrical   5 pins over 0.32 ns at SS (worst 0.3377 ns), 1 at TT and FF
power        361.97 mW; goals met (bench_pixels_per_cycle 0.7807)
============ ===================================================================

Both IR figures now lie at spine 1's foot, where every feed from the spine's outer
straps was taken out at a violation. The rows of a spine would need to reach the outer
straps in the floorplan, or the straps to stand over the rows, and either means a new
placement and route of the top.

Not done
--------

- IR at spine 1's foot (2.02% VSS, 1.82% VDD): the floorplan's spine rows and outer
  straps are not moved, since that needs a new placement and a route of about three
  hours.
- Hold -3.3 ps at FF on 5 scan shift endpoints: the hold buffers there are of the
  slowest flavour already, the launching register ends the worst setup path, and the
  patch stage's hold repair stays off.
- Data slew over 0.32 ns on 5 pins at SS: the drivers are SLVT already; a larger
  repeater needs a new route.
- The router's report keeps 6 M2 items inside the order FIFO's packed flops in the
  hub column; sign-off's routing and DRC checks do not report them, and the hub
  column's density is not mended.
- The route stops after the router's iteration 12; a route to no violation was not
  reached.
- Sign-off's wells item (``tool:`` row) was run again on each new GDS and still
  reports 6,424 n-wells; ``make check-wells`` passes on the GDS of b67e7f9.
- Flat timing (``make flat-timing``, 33 minutes beside other runs) on the sign-off
  outputs of 93d9ebf and of the slice of 0978f41 fails at FF in func and shift mode,
  on the same hold miss of -3.3 ps; the other four sessions pass (setup +5.6 ps at SS,
  hold +7.0 ps at SS and +5.9 ps at TT, skew 64.8, 71.4 and 79.8 ps at SS, TT and FF
  against 100 ps).

``make ir-hierarchy`` on the same sign-off outputs (the slice's of 8ca1002) passed:
worst 2.529% at 1.25 times the power-virus power, on VSS at the top's cells at spine
1's foot, against 3%; each slice's pins plus its own drop read 0.735% to 1.468%. It is
an estimate, from the macros' stated power. The top's solver gives one voltage a slice
and rail, at one terminal node; had u_slice3's pins seen the worst top cell within 5 um
of it, its VSS sum would have been 2.940%.
