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
wrapper was seen to fail when the flow's stage gives no ``-droute_end_iter``. Its
route has not been run yet.

Not done
--------

- The rebuilt top has not been routed in detail to a database, finished or signed
  off, so the top's layout does not carry the mend. Next, on this global route:
  ``make top-final`` with the slice's stage hashes held (the route stops after
  iteration 12), then the top's sign-off run, flat timing and ``make ir-hierarchy``.
- The hub column's density (the order FIFO) and the fill tracker's gap are not
  mended; the three spreads tried above were not adopted.
- An M6 obstruction kept in the abstract along the pin edge only, with the top's own
  obstruction over the rest, would keep the pin gcells as they were and open M7 over
  the rest of the slice. It was not tried.
