# falconet-tex

falconet-tex is the block-compressed neural texture decoder of one shader
cluster's texture unit. A sample request (texture ID, u, v, LOD) goes to one of
eight identical slices (`falconet_slice`). A slice finds the 2x2 footprint on two
adjacent mips, keeps the decoded latents of those texels in a 32-line cache,
filters them trilinearly on a shared INT8 MAC array and runs the result through
an 8-8-4 perceptron on the same array. The top (`falconet_tex`) shares the L2 fill
bandwidth among the slices with token buckets and returns four FP16 channels per
request, in order. The design is built in ASAP7 for 1.06 GHz with its own Yosys and
OpenROAD scripts, driven by make.

<img src="runs/falconet_tex_place_6344ab2.png" width="560" alt="placed top">

The placed `falconet_tex` of 6344ab2 (868.2 x 455.8 um, the notch for the L1 cache
in its north-east corner): eight slices, the hub above slice 2 and spine 1, spines
and channels between the slices, the L2 pins on the south edge.

## Status

The design is **not signed off**, and no release has been made.

Closed:

- The slice passes its whole sign-off run (SIGNOFF PASS, 28 checks) on its layout
  with the structured clock tree (0978f41), the RTL of 8aa7c67 and the bench of
  df54e43, whose workload keeps L2 at its full rate. Built again from the committed
  files on a new machine, the slice came out with the same figures and passed the
  same run again, with every recorded figure unchanged.
- The two reset-crossing faults of the top's RTL (a ring write answered 4'hD but
  taken, and two separate resets clearing the L2 tracker) are mended in 39d806b, and
  the bench run `reset_crossings` fails without the mend and passes with it.
- The throughput goal is met in that run (0.7807 pixels a cycle against 0.78).
- Scan shift through the routed slice's four chains and the slice's utilization
  pass (layout of 0978f41).

Open (each stands in `signoff/pending` with its figure):

- The top was rebuilt on the new slice, a new clock tree and the mended RTL of
  39d806b, but the rebuilt top has not yet been routed to the end, finished or signed
  off, so the top's layout does not yet carry the mend. Its global route on the
  mended RTL leaves 7 overflow at the fill tracker's gap by the L2 port, with setup at
  -8.6 ps and hold at +10.1 ps. Its detailed route came down to 75 violations after
  the router's iteration 12 (about 3.2 hours at 11 threads) and ran on in the slow
  stubborn-tiles iterations (52 at 70% of iteration 13 after about an hour in it)
  until we stopped it, so it wrote no database. The top's route stage now stops
  after iteration 12 and writes its database with the violations left; that route
  has not been run. Half of the violations of the
  earlier iterations lay in one column of the hub (x = 380 to 392 um), where the
  distributor's order FIFO is packed to the placer's density; three scratch spreads
  of it were not adopted. The last whole sign-off run of
  the top (layout of 4452c79) failed on hold, clock slew, port skew, a few data slews
  and two routing spacings at the notch.
- Flat timing through both levels and the IR drop through the hierarchy at 1.25 times
  the power virus wait for that sign-off.
- Sign-off's n-well item, which we hold to be a fault of the check (`tool:` row).

## Targets and measured results

Figures come from the commits and runs named; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| slice cells | 27,000 estimate, 54,000 ceiling, 81,000 size bound | 69,885 synthesized, 76,895 routed | slice sign-off, layout of 3eee2ee |
| top own cells | 14,000 estimate, 28,000 ceiling | 29,514 synthesized (over the ceiling; within sign-off's size bound) | top sign-off, RTL of adac0bc |
| lane count | 16 to 20, nearest the cell estimate | 16 | trial synthesis, 33bd8e4 |
| cycles per pixel on hits | 160/LANES = 10 | 10.016 | bench `+test=workload`, b38651f |
| `bench_pixels_per_cycle` (locked goal) | at least 0.78 | 0.7807 (met; 0.7832 with the earlier workload, which left L2 short, and 0.751 before 8aa7c67) | bench `+test=workload` in the slice's sign-off run of 8ca1002 (RTL of 8aa7c67, bench of df54e43) |
| slice setup at SS, routed | met | +7.6 ps (sign-off) | slice sign-off, layout of 0978f41 |
| slice hold at FF, routed | met | +0.9 ps (sign-off) | slice sign-off, layout of 0978f41 |
| slice clock skew, routed | within the 100 ps budget with the top | 40.7 ps (sign-off; 107 ps before) | slice sign-off, layout of 0978f41 |
| power-virus parts | every lane busy, L2 at full rate | lanes 97.59%, L2 0.9947 beats a cycle, 256x64 writes 0.1243 a macro a cycle, 64x64 reads 0.0976, lane operand toggle rate 0.460 (L2 0.964 and writes 0.1205 with the earlier workload) | bench figures in the slice's sign-off run of 8ca1002 (record "Power virus: refills at the full L2 rate") |
| slice utilization | `make check-utilization` | 54% within a point, placed; the routed figure reported | 53.80% placed (pass), 55.35% routed (layout of 0978f41) |
| top setup at SS | met | -3.4 ps (sign-off; 1 endpoint), the same in the flow's final report (missed) | top sign-off, layout of 4452c79 |
| top hold at FF | met | -27.3 ps (sign-off; 97 endpoints), the same in the flow's final report (missed) | top sign-off, layout of 4452c79 |
| top routing | no overflow, no violation | 197 overflow after four rounds of global route, 2 spacing violations at the notch after detailed route (missed) | `make top-route` and top sign-off, layout of 4452c79 |
| top global route, rebuilt | no overflow, timing nearly met, before the detailed route | 7 overflow (at the fill tracker's gap by the L2 port), setup -8.6 ps, hold +10.1 ps (missed); 1 overflow on the RTL before the mend (8a2f539), 14 on 1340e62, 31 on 6344ab2 | `make top-global-route`, RTL of 39d806b, flow of e0abbb0 (record "Reset crossings mended, top rebuilt on them"); earlier figures on the placement of 6344ab2 (records "Fill port group, ring clock leaves and the L2 port's overflow" and "Spine 0's foot") |
| top detailed route, rebuilt | no violation | 75 violations after the router's iteration 12, 52 at 70% of the stubborn-tiles iteration 13 when stopped after 3.8 hours, no database written (missed, not routed); on the global route of 6344ab2 (31 overflow) 86 after 12 iterations | `make top-route`, RTL of 39d806b, flow of e0abbb0 (record "Reset crossings mended, top rebuilt on them", section "Detailed route"); 6344ab2 (record "Hub corner: shift-path hold buffers, spread trials") |
| SLVT share | at most 35% of cells | 16.3% slice, 20.0% top | `make check-slvt`, layouts of 3eee2ee and 4452c79 |
| slice power and static IR drop | 0.6% per rail | 40.75 mW (an estimate: it rests on the macros' stated power), 0.34% VDD, 0.33% VSS, over the workload's steady window | slice sign-off of 8ca1002, layout of 0978f41 |
| top static IR drop | 1.8% per rail | 1.70% VDD, 1.54% VSS | top sign-off, layout of 4452c79 |
| line and branch coverage | 90% | 100% lines, 99.6% branches | slice sign-off of 8ca1002 (bench of df54e43) |
| bench runs | all pass, under 40 s | slice: 11 of 11 pass, 31.1 s of simulation; top: 12 of 12 pass, 55 s in all with the machine loaded (over the 40 s aim; 44.2 s of CPU in `make sim` beside other runs) | slice sign-off of 8ca1002 (bench of df54e43); top `--only lock,design,bench,mutants`, RTL of 39d806b, bench of c80b732 |
| mutants | 85% all, 70% control | slice 96.7% and 100%; top 93.3% and 95% | slice sign-off of 8ca1002; top `--only lock,design,bench,mutants`, RTL of 39d806b, bench of c80b732 |
| protocol models | no error or deadlock | both pass | `make model`, 784745d |

## Sign-off of the slice

The whole run on the routed slice (`signoff run signoff/falconet_slice.toml -j 4
--record`, recorded in 8ca1002: layout built with the structured clock tree of
0978f41, RTL of 8aa7c67, bench of df54e43, power over the workload's steady window)
ends in SIGNOFF PASS with 28 checks passed. Its figures are in `runs/signoff.csv`. The
same layout had passed with the earlier workload (bench of 200f23f, 40.54 mW, an
estimate). The
slice's earlier layout (3eee2ee, builder's clock tree with 2,222 delay buffers) had passed as
well, with 107 ps of register spread (record "Clock trees rebuilt, throughput met,
slice signed off again").

| check | result |
|---|---|
| slack, every mode and corner | pass: setup +7.6 ps (SS), hold +0.9 ps (FF) |
| clocks | pass: skew 40.7 ps, clock slew 41.3 ps at TT, latency 308.2 ps |
| electrical, sdc, constrained, exceptions, corners, parasitics | pass |
| equiv, rtl, structure, crossings, design, size | pass |
| bench, gatesim (three power-up states), coverage, mutants | pass (coverage 100% lines, 99.6% branches; mutants 96.7%, control 100%) |
| placement, grid, routing, drc, lvs, macros | pass (ASAP7 has no LVS deck; the fakeram macros have no layout) |
| power | pass: 40.75 mW over the workload's steady window (an estimate, from the macros' stated power) |
| ir | pass: 0.34% VDD and 0.33% VSS against 0.6% |
| goals | pass: bench_pixels_per_cycle 0.7807 |

![slice IR map](runs/falconet_slice_ir.png)

## Sign-off of the top

This is the last whole run of the top, on the layout of 4452c79, before the rebuild
described in the record "Clock trees rebuilt, throughput met, slice signed off again".
The second whole run on the routed top (`signoff run signoff/falconet_tex.toml -j 12
--record`, layout of 4452c79, RTL of adac0bc, testbench of 28e37b8, beside the
slice's passing run on the same RTL) ends in SIGNOFF FAIL with 21 checks passed. ir
and drc failed only on their pending rows, which that run showed to be stale and
which are now removed. Routing, lvs, slack, clocks, electrical and goals stay open.
The first run, on the layout of 6d14c36, had failed rtl, ir, drc, lvs, clocks and
electrical as well (records "Top route and sign-off" and "Top rebuilt after its
first sign-off" in `runs/`).

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, rtl, structure, crossings | pass |
| placement, macros, grid, corners, parasitics, sdc, constrained, exceptions | pass |
| routing | open: 2 spacing violations (M2, M4) between wires and the notch's obstruction beside the request pins |
| drc | pass (801 of 4,002 windows checked; the stock blocks' classes of marker are not judged) |
| lvs | open: the `wells` item reports 6,408 n-wells without a tap in the mirrored slices; each n-well of the GDS holds one (`make check-wells`), so the item stands as a fault of the check |
| slack | open: setup -3.4 ps at SS (1 endpoint), hold -7.6 ps at SS (6), -18.3 ps at TT (36) and -27.3 ps at FF (97) |
| clocks | open: 101.7 ps of clock slew at TT on 48 pins of the south group; port skew 51.3 ps at TT and 55.0 ps at FF against 47.2 ps |
| electrical | open: data slew over 0.32 ns at 6 pins at SS, worst 0.615 ns |
| power | pass: 341.1 mW under the power-virus workload, each slice at the 39.23 mW of its own run (estimates, from the macros' stated power) |
| ir | pass: 1.70% VDD and 1.54% VSS against 1.8%, both at spine 0's foot |
| levels | pass: the slice's whole run on the same GDS and RTL |
| goals | open: bench_pixels_per_cycle 0.7508 against 0.78 |

![top IR map](runs/falconet_tex_ir.png)

## RTL freeze

The RTL was frozen at commit e9855ce. A later change needs a reason from a report, a
review or a failing test. Four have been made since. adac0bc keeps only the upper
bits of the share adapter's cube_step and step_increase, for the top's `rtl` report.
c808e27 lets the L2 port hand the arbiter its registered ready, for the top's last
setup path and worst slew (the request FIFO's valid went to the port and back within
one cycle). 8aa7c67 deepens the distributor's order FIFO from 128 to 256, for the
throughput goal (0.751 against 0.78), and clears the fill check's assertion guard from
the reset pin, so the bench can check from the first cycle. 39d806b mends two faults
of the top's reset crossings, each shown by a bench test that fails on the RTL before
it (run `reset_crossings`). A ring write answered 4'hD across a minimum-length core
reset took effect, because the clk side's request synchronizer was cleared by the core
reset and a request still high looked new after it. The crossing's three
synchronizers now have no reset, and the ring side answers a raised request with 4'hD
only after the core has looked down for four ring_clk samples, since a shorter dip
can come from a reset that the clk side left before it saw the request. Two resets
0 to 2 clk cycles apart, never low together at the pins, cleared the L2 tracker,
because each synchronized reset rises three edges after its pin. The clear now needs
both low together for 16 clk cycles. All 12 bench runs pass on 39d806b with the bench
of c80b732. The slice's RTL is unchanged.

## Using it

Tools the project needs: `signoff` (the sign-off command installed on the
machine; only its SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator 5, Icarus Verilog, ImageMagick's `convert`, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` for the protocol
models. `.ci/run` installs the Debian packages it uses and checks for the rest.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants`
for both levels, line and branch coverage (`make coverage`, from the RTL freeze on),
the slice through placement with its floorplan and scan check, and `signoff run
--early` on the placed slice and on the top's netlist.

| command | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make` | both levels to GDS, with hand-off views |
| `make slice-final slice-handoff` | the slice from RTL to GDS, its reports and its views for the top |
| `make signoff` | both levels' whole sign-off runs, then `make own-checks` |
| `make own-checks` | the project's own checks listed below |
| `make model` | both Murphi models with rumur (outside CI) |
| `make sim`, `make check-model` | every bench run in Verilator; bench results against the Python reference model |

Stages of a level, each saving its database in `build/LEVEL/`: `1_synth.v`,
`2_floorplan.odb`, `2_pdn.odb`, `3_place.odb`, `4_cts.odb` (tree, leaf balancing,
chains reordered by leaf, repair at SS and FF; the top builds its tree with
`flow/top/clock_tree.tcl` and `flow/top/clock_trunk.tcl` instead), `5_global.odb`, `5_route.odb`
(the top's route stops after the router's iteration 12 and keeps the violations left),
`5_patch.odb` (the top only: its own edits, and repairs whose nets alone are routed
again while every other wire is held; the top now runs only its clock balance there),
`5_eco.odb` (threshold swaps only, on extracted parasitics), `6_final.odb` with its
DEF, netlist, SDC and SPEF, and `6_final.gds`. `build/` holds every result and is
rebuilt from the committed files; a stage reruns when the content of its inputs
changes. `scripts/route_probe.tcl` runs a level's detailed route for a set number of
iterations on a copy and writes where its violations lie, since a stopped route
writes nothing, and `scripts/congestion_map.tcl` draws a global route's overflow or
such a violation report over the top's outline.

The project's own checks cover what sign-off does not measure. Each fails when it
can't run, and each has a `-bad` target that shows it failing on a bad input.

| check | target | bar | last result |
|---|---|---|---|
| scan shift through every chain | `make scan-sim` (`scan-sim-bad`) | every chain returns its pattern | routed slice of 0978f41: four chains of 3,241 and 3,242 pass; routed top of 4452c79 with the slice netlist in each slice: all 36 chains pass (94 s) |
| four-state reset run (Icarus) | `make xprop` (`xprop-bad`) | no control output unknown after reset | pass on the RTL of adac0bc |
| coverage | `make coverage` (`coverage-bad`) | 90% of lines and branches | 100% and 99.6% in the slice's sign-off run (RTL of 8aa7c67, bench of 200f23f) |
| flat timing across the hierarchy | `make flat-timing` (bad inputs in `layout-checks-bad`) | every mode and corner met, skew 100 ps, every `clk` flop clocked | fails on the sign-off outputs of 4452c79: func setup -50.4 ps at SS, hold -27.8 ps at FF, skew 181.0 to 201.8 ps; every session fails on skew and hold. The unclocked-flop rule fails as it should with the kit's clock gate unmended (87,665 flops, shift mode, placed netlists) and finds none with it mended. Port budgets now count from the registers that the top's own sign-off picked (review C11) |
| SLVT share | `make check-slvt` | at most 35% | slice 16.3% (layout of 3eee2ee); top 20.0% (layout of 4452c79) |
| slice utilization | `make check-utilization` | 54% within a point, placed; the routed figure reported | 53.80% placed (pass), 55.35% routed (layout of 0978f41) |
| top channel widths | `make check-channels` | at most 12 um | pass on the routed top of 4452c79: 0 to 11.988 um |
| n-well taps of the top (stands in for sign-off's `wells` item) | `make check-wells` (`check-wells-bad`) | every n-well holds a tap | pass on the GDS of 4452c79: 9,761 n-wells, 51,661 taps (26 s) |
| IR maps | `make ir-maps` | a picture of each level | both drawn from the levels' sign-off runs: slice (above), top (below) |
| IR drop through the hierarchy at 1.25 times the power virus | `make ir-hierarchy` (`ir-hierarchy-bad`) | each slice's pins plus its own drop, and the top's cells, at most 3% per rail | fails until both levels are signed off with power over the steady window (the slice is; the top is not). An earlier version, which scaled the whole-run results of 4452c79 and 3eee2ee by its own measured window ratio, gave 2.635% worst (VDD, a top cell at spine 0's foot), an estimate |
| hand-off views against the routed timing | `make handoff` (`handoff-compare-bad`) | every view readable, every compared port timed | views of the layouts of 4452c79 and 3eee2ee compared: input setup of the top's Liberty up to 70.2 ps optimistic at SS (no OCV in the views) |

## Documents

- `doc/specification.rst`: the design, formats, resets, floorplan, clocking,
  power grid and budgets
- `doc/interface.rst`: ports, protocols, registers and where requests meet
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the cluster integrator (outline, pins, budgets,
  clocks, resets, ring, scan, power) and the hand-off views

## Open items

Measured misses stand in `signoff/pending` with their figures. Known now:

- The top is not signed off. Its last whole run (layout of 4452c79) failed on hold,
  clock slew, port skew, a few data slews, two spacings at the notch and the n-well
  item. Their causes were mended in the rebuild (record "Clock trees rebuilt,
  throughput met, slice signed off again"): the top's groups are now met at SS and
  FF together and balanced inside, the L2 port's round trip is gone from the RTL, a
  routing halo keeps wires off the notch, and the tree sits on the slice's new
  views. That top has reached global route only. Still open there:
  - The current flow's global route (on the placement of 6344ab2) leaves 1 overflow,
    at the fill tracker's gap by the L2 port (14 on 1340e62, 31 on 6344ab2, 152 on
    891c64d). The detailed route is meant to start at none. On the global route of
    6344ab2 it ran four hours, came down from 17,465 violations to 86 after 12
    iterations and 63 halfway through the 13th, and was stopped; the detailed route
    of 891c64d, started at 152, had reached 241 after six iterations (3.3 hours).
  - The padding is chosen on the placement estimate. On the global route's wires of
    891c64d the groups came 23 to 55 ps later at SS and spread over 29.2 ps at SS and
    44.2 ps at FF (15.1 and 27.1 at the estimate); on the routed top of 4452c79 they
    had moved by up to 62 ps against each other once extracted (review finding C6).
    The top's patch stage now meets the groups again on the routed SPEF by the flavour
    of their padding; on the routed top of 4452c79 that took the spread from 175.8 to
    111.7 ps at SS and from 153.2 to 121.4 ps at FF, as far as that layout's padding
    allows. It has not run on the new top yet.
  - The setup path at global route of 891c64d and 1c098ef (-50.4 and -27.2 ps) runs
    from the ring node in the middle channel to the configuration registers and
    back, 290 um each way within one cycle; on 6344ab2 setup is met there (+0.3 ps).
    A trial that moved the ring node's registers on `clk` into the hub was not
    adopted (more overflow at the middle channel's west end).
  - The patch stage's hold and setup repairs on the routed top are off: on the slice
    the rounds that route the repaired nets among the held wires did not converge
    (down to 2 items in round 8, 8 left after round 10). Until they do, hold at the
    top rests on the global route's repair with its 20 ps margin on data paths and
    10 ps on shift paths, which now run mostly between flops of one clock leaf.
  - The L2 port's inputs have little room between setup and hold, because the 5%
    derate falls on a clock path of about 760 ps that the reference register does
    not share.
  - The fill router's port registers now form a clock group of their own and the
    ring clock's leaf buffers stand at their registers (review findings C2 and C5),
    and the tree stage spreads the fill bus's repeaters, which placement had piled
    at the L2 port. On the placement of 6344ab2 at global route that left no
    overflow at the L2 port (14 in all, against 31) and took the ring clock's worst
    clock-pin slew at TT from 75.7 to 18.8 ps (record "Fill port group, ring clock
    leaves and the L2 port's overflow", 93b626e, four threads). These changes came
    after the detailed route of 6344ab2 had started, so that route does not hold
    them. The reset controller's synchronizers (C4 in part) are still open.
  - The tree stage also lowers the bits of spine 0's first fill stage that went down
    to the south channel into the channel below the spine (8a2f539). On the placement
    of 6344ab2 that left no overflow at spine 0's foot or the hub's corner, 1 in all
    at the L2 port, and setup -1.1 ps at global route (record "Spine 0's foot"). The
    global router gives the top no M7 over a slice, which the plan counts on.
- Flat timing has not run on the new layouts; on those of 4452c79 it failed on
  181 to 202 ps of skew. The slice's own spread is now 40.7 ps (sign-off) and the
  top's own registers span 51.6 ps at SS at the tree stage. The slice's hold at FF
  is +0.9 ps alone, and flat timing has read a block's hold 4 to 6 ps worse.
- Sign-off's `wells` item reports 6,408 n-wells without a tap in the mirrored slices
  of 4452c79, while each n-well of the GDS holds one; `make check-wells` stands in and
  the item stays open as a fault of the check. It could not be tried again this time,
  since the top's GDS still holds the old slice.
- The register ring's hop field has 4 bits, so one host reaches 16 tops, not 48
  (`doc/integration.rst` proposes three rings of 16).
- The workload now keeps L2 busy (0.9947 beats a cycle, 5 of 961 pacer slots
  dropped), and the pixel rate falls to 0.7807, 0.0007 above the goal. The slice's
  sign-off ran again on it (8ca1002: 40.75 mW, an estimate, IR 0.34% and 0.33%); the top's power
  and IR figures above still come from the earlier workload. A 16-entry result FIFO in the slice gave 0.786 to 0.792 pixels a cycle in a
  scratch build, but it would change the signed-off slice (record "Power virus:
  refills at the full L2 rate").
- Mutants that survive the bench and are argued equivalent in the specification's
  Verification section: the footprint's tap block of a one-mip pixel, a result bit
  that the FP16 format never sets, a write of the MAC lanes' quad count that later
  writes always override, and an inverted clock on one weight word's clock gate,
  which is seen only if the weights change while pixels are in flight.
- The slice is 2.6 times its cell estimate, mostly in flops (12,965) and the
  inverters that ASAP7's QN-only flops need. The whole block is about 640,000 cells
  rather than 230,000.
