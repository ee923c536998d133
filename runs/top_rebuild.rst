Top rebuilt after its first sign-off
====================================

The first whole sign-off run of the top (layout of 6d14c36, record "Top route and
sign-off") failed on rtl, ir, drc, lvs, clocks and electrical, and left slack and
routing open. We looked for the cause of each, mended what the causes allowed in the
RTL, the floorplan, the grid, the clock tree and the flow's constraints, and rebuilt
the top from synthesis with ``make top-final top-handoff`` (eight threads a stage).
The slice's layout did not change; its whole sign-off run was repeated because it
counts the top's RTL.

Causes and changes
------------------

========================= ======================================= ==========================================
item (run of 6d14c36)     cause found                             change (commit)
========================= ======================================= ==========================================
rtl: 17 registers         synthesis removed cube_step[0], a       share_adapt keeps only the upper bits of
unmatched                 constant 1 once loaded                  cube_step and step_increase (adac0bc)
ir: VDD 13.10%            the row 0.036 um below the notch ran    that row stops at the notch corner, as the
                          east of the corner, and its VDD rail    row on the edge did (9a9ab29)
                          had no M5 via there
ir: VSS 2.23%             the south pins' M5 shapes kept the VSS  the first row stops under the south pins,
                          straps off the first row's rail         2 um either side (9a9ab29)
drc: M9.W.5, 218          16 um M9 squares under the bumps,       no squares; the bumps land on the five
                          against a 2 um maximum width            2 um straps of their column (9a9ab29)
clocks: 360.6 ps slew,    two of spine 3's registers stood at     registers outside their spine's slice rows
pulse width -9.0 ps       spine 0's foot on a spine 3 leaf        get a column rooted at the nearest spine
                          190 um away                             node (4452c79)
clocks: port skew         the L2 port's registers arrived 25 ps   the L2 port is a clock group of its own
51.1 ps                   after the south group's median          (4452c79)
slack: setup -60.6 ps,    the flow picked the port budgets'       every top stage reads the SDC again once
hold -23.1 ps             reference register before any           its parasitics are loaded (d81a5fc)
                          parasitics were loaded; it was 54 ps
                          early once routed
electrical: 147 pins      routed spine nets slower than their     global-route repair keeps 25% slew margin
over 0.32 ns              global-route estimate                   (d81a5fc)
lvs: 6,408 n-wells        none in the layout: every n-well holds  own check make check-wells; the item stays
without a tap             a tap (below)                           open with a 'tool:' reason (333e49b)
========================= ======================================= ==========================================

Reference register of the port budgets
--------------------------------------

The SDC counts the port budgets from the register nearest the mean clock arrival,
and picks it when it is read. Every stage read the SDC before its parasitics, so the
register was chosen on a tree without wires. On the routed top of 6d14c36 it was
u_req_intake/u_fifo.g_entry[0].value[50], clocked 54 ps before the mean at SS. Timed
at SS from the final database and SPEF, the same session read:

====================================== ============== ============
constraints read                       setup (ps)     hold (ps)
====================================== ============== ============
before the SPEF (the flow's report)    -0.5           -19.1
again after the SPEF                   -60.6          +3.1
sign-off, func at SS                   -60.6          +3.1
====================================== ============== ============

At FF the flow read -35.5 ps of hold, and -23.1 ps (as sign-off) once the SDC was read
again. With SS and FF loaded together the register nearest the mean at both corners
lies 6 ps from each corner's mean, and the worst setup read -55.7 ps.

N-well taps in the mirrored slices
----------------------------------

Sign-off's lvs item reported 6,408 n-wells without a tap, all at places inside the
four slices placed mirrored (MY). In the top's GDS the slice cell is the slice's own
GDS, with the same 1,044,669 child instances and the same shapes on its own layers,
and its eight placements agree with the DEF. The reported point (216.567, 270.846)
is the centre of an NWELL strip in u_slice7 that holds eight taps, as the same strip
does in u_slice6. Merged over the flattened GDS, each of the 9,761 n-wells holds a
tap: 871 n-wells and 4,582 taps in every slice copy, 2,793 n-wells and 15,011 taps in
the top's rows. The item therefore stays open as a fault of the check, and
scripts/check_wells.py stands in for it (``make check-wells``, 25 s). It fails on a
generated GDS with one untapped well, on a copy of the top's GDS with 266 slice taps
removed (456 untapped wells, 57 in every copy) and on a missing file
(``make check-wells-bad``). The count of 6,408 did not come out of any tap model we
tried, so how the check reaches it is not known.

Slice sign-off on the changed RTL
---------------------------------

The slice's whole run counts the top's RTL files, so it was run again on the RTL of
adac0bc with the slice's layout unchanged (``signoff run signoff/falconet_slice.toml
-j 5 --record``): SIGNOFF PASS, 27 checks passed, with the same figures as before
(setup +5.8 ps, hold +2.8 ps, 39.23 mW).

Repair of the routed top, tried and stopped
-------------------------------------------

We tried to repair hold and slew on the routed database of 6d14c36 in a scratch
folder: extraction, repair_design and repair_timing -hold at SS and FF (186 slew
buffers, 340 hold buffers), legalization of the new cells only, global_route
-start_incremental and -end_incremental around the edits, the wires of the 488
touched nets destroyed, then detailed_route. The router did not keep the untouched
wires: its first pass counted 183,572 violations at 10% and 726,806 at 20%, against
14,803 at the end of the first pass of the original route. We stopped it there.
Hold and slew must therefore be met before the detailed route at the top.

Clock tree
----------

``make top-cts`` on the new placement (RTL of adac0bc, floorplan and grid of
9a9ab29, 335 s). Spine 3's two stray registers at (154.1, 26.6) form a column of their
own, rooted at spine 0's node, and six of spine 1's registers at (436.1, 237.3), at
the hub's corner, one rooted at spine 1's node. Spine 3's registers now arrive from
931.3 to 952.3 ps at SS (938.0 to 1,058.5 ps before). The groups meet within 22 ps at
SS after balancing:

============== ============= =============
group          SS (ps)       FF (ps)
============== ============= =============
hub            947.5         583.0
south          942.8         577.1
L2 port        950.8         551.3
ring node      951.9         613.6
spines 0 to 3  930.4-951.5   585.0-616.1
slice pairs    929.1-949.0   582.6-616.9
============== ============= =============

At FF the same groups spread over 66 ps. The top's groups need 11 to 32 padding
buffers (BUFx4, LVT) to reach the slices' registers, which the slices' insertion of
421.9 ps at SS (251.9 ps at FF) puts last. A BUFx4's delay at FF is 0.61 of its delay
at SS, while the trunk's wires keep theirs, so the groups that hang on the short end
of the trunk with the most padding (the L2 port, 32 buffers) run early at FF.

The tree stage's repair, with the SDC read again on the placement estimate, left
setup at -62.0 ps (TNS -408.7 ps) and hold at +10.0 ps. The worst path runs from the
L2 arbiter's request FIFO in the hub down to the L2 port at the south edge and back
(two wires of about 170 ps each at SS).

Global route and detailed route
-------------------------------

Global route (four rounds, congestion allowed): 197 overflow, in the hub's corner
above spine 1 (x 425 to 450 um, y 200 to 250 um) and at the L2 port (x 375 to
400 um), against 122 in the run of 6d14c36. Before repair setup read -129.9 ps and
hold -39.1 ps; repair_design with 25% slew margin found 344 slew misses and added 425
buffers, and after setup and hold repair setup read -59.0 ps (TNS -244.4 ps) and
hold +7.7 ps (1,726 s).

Detailed route took 7,536 s and left 2 violations after 64 passes, both M2 and M4
spacing between a wire and the notch's obstruction at x = 444.08 um (y = 243.72 and
246.43 um), beside the request pins on the notch's west edge.

The ECO swapped 437 cells to SLVT (176 of them hold buffers). Read again on the
SPEF, setup went from -68.3 to -3.4 ps at SS. The flow's final report, now with the
SDC read after the SPEF: setup -3.4 ps at SS (one endpoint), hold -7.6 ps at SS and
-27.3 ps at FF (TNS -950.3 ps).

Sign-off
--------

``signoff run signoff/falconet_tex.toml -j 12 --record`` on the rebuilt layout. A
first attempt stopped at the ir check, whose feed points lay partly on M9 straps that
pdngen had not built (the points had lain on the removed pad squares); the points now
lie on the built straps (80e14ca). A second attempt was killed by the kernel for
lack of memory while flat timing ran beside it. The third ran alone (about 55
minutes) and ended in SIGNOFF FAIL with 21 checks passed:

============ =========================== ===========================================
check        run of 6d14c36              run of 4452c79
============ =========================== ===========================================
rtl          fail (17 registers)         pass
ir           fail (13.10% VDD)           pass: 1.70% VDD, 1.54% VSS (stale row)
drc          fail (M9.W.5, 218)          pass (stale row)
lvs          fail (wells)                open: wells, as a fault of the check
clocks       fail                        open: clock slew 101.7 ps at TT, port
                                         skew 55.0 ps at FF
electrical   fail (147 pins)             open: 6 pins, worst 0.615 ns
slack        open: setup -60.6 ps,       open: setup -3.4 ps, hold -27.3 ps at FF
             hold -23.1 ps at FF         (97 endpoints)
routing      open: 1 violation           open: 2 violations at the notch
============ =========================== ===========================================

Power under the power-virus workload is 341.1 mW. The worst drop is at spine 0's
foot, where the spine's fill stage meets the south channel. The ir and drc items
failed only on their pending rows, which the run showed to be stale; both rows are
removed.

Own checks on the rebuilt top: the scan shift passes through all 36 chains (94 s),
xprop passes on the RTL of adac0bc, the SLVT share is 20.0%, the channels are at most
11.988 um wide, and every n-well holds a tap.

Flat timing
-----------

``make flat-timing`` on the sign-off outputs of the rebuilt top and the slice. Every
session fails on skew, and on the same hold misses as sign-off's own timing:

====== ====== ========== ============ ========== ========== =========
mode   corner setup (ps) TNS (ps)     hold (ps)  TNS (ps)   skew (ps)
====== ====== ========== ============ ========== ========== =========
func   SS     -50.4      -7,390.9     -7.6       -13.7      201.8
func   FF     +99.6      0            -27.8      -1,919.9   181.0
func   TT     +62.4      0            -18.3      -233.4     187.2
shift  SS     +3,935.8   0            -7.6       -13.7      201.8
shift  FF     +4,247.6   0            -27.8      -1,919.9   181.0
shift  TT     +4,126.8   0            -18.3      -233.4     187.2
====== ====== ========== ============ ========== ========== =========

At SS the top's flops are clocked from 848.0 to 1,030.5 ps (mean 957.2) and each
slice's from 915.2 to 1,049.8 ps (means 997.5 to 1,024.8). Three causes add up:

- Inside one slice the flops spread over 107 ps. Two registers that sit on nets which
  also drive clock buffers get no delay from the leaf balancing (56.6 ps of the
  spread), the balancing's window of 30 ps is narrower than the 35 ps of one buffer,
  and the legalization after the last measurement moves leaves by up to 16.5 ps.
  Scratch runs of a changed balancing on the placed slice gave 30.5 ps; that change
  was not routed.
- The top balances its groups to the slice's pins plus the mean of the view's
  shortest and longest clock-tree paths (358.2 and 485.6 ps at SS, mean 421.9 ps),
  while the slice's flops arrive 420 to 527 ps after its pin (mean about 502 ps,
  midway between early and late). So the slices' flops come about 60 ps after the
  top's.
- The top's own flops spread over 182 ps: the reset controller's registers stand
  apart from the south channel (one at (433.3, 159.6) um), and the hub's builder tree
  is balanced by its median only (the distributor's registers from 890.5 to
  962.2 ps at the tree).

Next
----

- The slice's leaf balancing: delay the register pins on branch nets with
  insert_buffer -load_pins, keep a bypass from dropping a leaf below the window,
  legalize before each pass, and give late leaves an SLVT leaf buffer, in a tree
  script of the slice's own so that the top's stage hashes stay.
- The top's target from the slice's mean register arrival rather than the view's
  path extremes, written with the slice's views.
- The top's groups at FF: fewer padding buffers on the trunk's short end, or
  padding that keeps the trunk's FF-to-SS ratio; leaf balancing of the builder's
  trees in the hub; the reset controller's far registers out of the south group.
- The notch's obstructions 0.1 um back from its edges, so that the wires to the
  request and result pins keep their spacing.
- Sign-off's clock slew at TT on the south group's branch that the builder placed
  in spine 1's channel (101.7 ps against 60 ps, 48 pins), and the data slew on the
  L2 arbiter's and L2 port's long wires (up to 615 ps).
