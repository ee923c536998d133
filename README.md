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
  the bench run `reset_crossings` fails without the mend and passes with it. The
  top's layout carries the mend.
- The throughput goal is met in that run and in the top's (0.7807 pixels a cycle
  against 0.78).
- Scan shift through the routed slice's four chains and the slice's utilization
  pass (layout of 0978f41).

Open (each stands in `signoff/pending` with its figure):

- The top, rebuilt on the new slice, a new clock tree and the mended RTL of 39d806b,
  is routed, finished and signed off with misses: the whole sign-off run on the
  layout of 93d9ebf ends in SIGNOFF FAIL on one item only, a pending row
  for routing that no longer had anything under it and is now removed (section
  "Sign-off of the top"). Its detailed route stops after the router's iteration 12 with 75 violations;
  the patch stage takes out the power via stacks and strap ends that 69 of them name,
  joins the rails that lost a stack on M3, and feeds the spines' rails from their
  outer straps where the router's checker finds room. Open there: static drop 2.02%
  on VSS and 1.82% on VDD at spine 1's foot (ir), hold -3.3 ps at FF on 5 scan shift
  endpoints (slack), and data slew over 0.32 ns on 5 pins (electrical).
- Built again from the committed files on a new machine (652705c), the top repeats
  every stage's recorded figures through its route, patch and ECO. The patch stage's
  M3 joins now stand 36 nm apart across the pads, not 27: on the layout of 3d829d4
  two VDD joins side by side at the west edge left a 9 nm gap, at (0.506, 225.990)
  um, which sign-off's DRC deck does not read (record "Metal gaps at short edges, and
  the chain outputs' tie"). `make check-metal-gaps` finds no gap on either level of
  652705c. On that layout sign-off's drc (801 windows) and routing checks pass and
  lvs stands on its `tool:` row alone; the whole sign-off run has not been repeated
  there.
- Flat timing through both levels fails only on the top's hold miss at FF (-3.3 ps,
  the same 5 endpoints); skew through the hierarchy is 64.8 to 79.8 ps against 100. The
  IR drop through the hierarchy at 1.25 times the power virus passes (2.529% worst
  against 3%, an estimate).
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
| top setup at SS | met | +5.6 ps (sign-off), the same in the flow's final report (met; -3.4 ps on the layout of 4452c79) | top sign-off, layout of 93d9ebf |
| top hold at FF | met | -3.3 ps (sign-off; 5 scan shift endpoints, 10.0 ps in all), the same in the flow's final report (missed; -27.3 ps on 97 endpoints on the layout of 4452c79) | top sign-off, layout of 93d9ebf |
| top routing | no overflow, no violation | 7 overflow at global route; 75 violations after the router's iteration 12, of which the patch stage's power edits clear the 69 at supply shapes; sign-off's routing check finds none and its DRC deck none in 801 of 4,002 windows; 6 M2 items inside the order FIFO's flops stay in the router's report (missed) | `make top-final` and top sign-off, layout of 93d9ebf |
| top global route, rebuilt | no overflow, timing nearly met, before the detailed route | 7 overflow (at the fill tracker's gap by the L2 port), setup -8.6 ps, hold +10.1 ps (missed); 1 overflow on the RTL before the mend (8a2f539), 14 on 1340e62, 31 on 6344ab2 | `make top-global-route`, RTL of 39d806b, flow of e0abbb0 (record "Reset crossings mended, top rebuilt on them"); earlier figures on the placement of 6344ab2 (records "Fill port group, ring clock leaves and the L2 port's overflow" and "Spine 0's foot") |
| top detailed route, rebuilt | no violation | 75 violations after the router's iteration 12 (10,191 s at 11 threads), the database written with them (missed); 52 at 70% of iteration 13 in an earlier run that was not bounded and wrote nothing; on the global route of 6344ab2 (31 overflow) 86 after 12 iterations | `make top-final`, flow of 0c2ed84 (record "Reset crossings mended, top rebuilt on them", section "Bounded route and finish"); 6344ab2 (record "Hub corner: shift-path hold buffers, spread trials") |
| metal gaps | none under the layer's least spacing (M1.S.1 to M9.S.1), at edges of any length | none on the slice or the top of 652705c, over the whole die; one M3 gap of 9.0 nm on the patch of 3d829d4 (missed there) | `make check-metal-gaps`, layout of 652705c; scratch patch of 3d829d4 (record "Metal gaps at short edges, and the chain outputs' tie") |
| SLVT share | at most 35% of cells | 16.3% slice, 20.0% top | `make check-slvt`, layouts of 3eee2ee and 4452c79 |
| slice power and static IR drop | 0.6% per rail | 40.75 mW (an estimate: it rests on the macros' stated power), 0.34% VDD, 0.33% VSS, over the workload's steady window | slice sign-off of 8ca1002, layout of 0978f41 |
| top power | none set | 361.97 mW under the power-virus workload over its steady window, each slice at the 40.75 mW of its own run (an estimate, from the macros' stated power) | top sign-off, layout of 93d9ebf |
| top static IR drop | 1.8% per rail | 1.82% VDD and 2.02% VSS, both at spine 1's foot (missed; 3.73% VDD along the L2 port on b67e7f9 from the strap cuts, 1.84% and 2.02% before the port edits, 1.70% and 1.54% on the layout of 4452c79 with the earlier workload) | top sign-off, layout of 93d9ebf |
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

The whole run on the routed top (`signoff run signoff/falconet_tex.toml -j 12
--record`, layout of 93d9ebf: RTL of 39d806b, the slice of 0978f41 in its eight
places, power over the workload's steady window) ends in
SIGNOFF FAIL with 24 checks passed, on one item only: the routing check met every
rule and failed because its pending row, which no longer had anything under it, was
still there (the row is now removed; `signoff run --only routing` afterwards passed);
ir, lvs, slack and electrical stand on their pending rows. Its figures are in
`runs/signoff.csv`. The run on the layout of b67e7f9, before the rail feeds and M3
joins, read 3.73% of VDD drop along the L2 port and one routing spacing; the run
before the port edits (layout of 0c2ed84) failed drc and lvs on the ports of the west
edge; the run on the layout of 4452c79, before the rebuild, failed hold, clock slew,
port skew and the goal (records "Reset crossings mended, top rebuilt on them" and "Top
rebuilt after its first sign-off" in `runs/`).

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim, rtl | pass |
| size, equiv, structure, crossings, placement, macros, grid | pass |
| corners, parasitics, sdc, constrained, exceptions, clocks | pass (clock slew and port skew within their limits) |
| routing | every item met (the run failed the check on its stale pending row, now removed) |
| drc | pass (801 of 4,002 windows; the stock blocks' classes of marker are not judged). The deck's M1 to M3 spacing rules leave out gaps at short edges, such as a line end or a notch's bottom; `make check-metal-gaps` measures those over the whole die |
| lvs | open: only the `wells` item, 6,424 n-wells without a tap in the mirrored slices; each n-well of the GDS holds one (`make check-wells`), so the item stands as a fault of the check |
| slack | open: setup met in every mode and corner (+5.6 ps at SS); hold -3.3 ps at FF on 5 scan shift endpoints into spine 1's first stage |
| electrical | open: data slew over 0.32 ns at 5 pins at SS (worst 0.3377 ns) and 1 at TT and FF |
| power | pass: 361.97 mW under the power-virus workload (an estimate, from the macros' stated power) |
| ir | open: 2.02% VSS and 1.82% VDD at spine 1's foot, against 1.8% |
| levels | pass: the slice's whole run on the same GDS and RTL |
| goals | pass: bench_pixels_per_cycle 0.7807 |

![routed top](runs/falconet_tex_route_rebuilt.png)

The routed top of 93d9ebf: slices in light blue, the notch in purple, the hub's cells
above slice 2 and spine 1, the spines and channels, the L2 pins on the south edge.

The IR map below is that of the layout of 4452c79; `make ir-maps` has not been run
on the rebuilt top.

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
the four-state run with its two bad copies (`make xprop xprop-bad xprop-bad-scan`),
the metal gap check on drawn inputs (`make check-metal-gaps-drawn`), the slice
through placement with its floorplan and scan check, and `signoff run --early` on
the placed slice and on the top's netlist.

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
again while every other wire is held; the top runs its power edits there, the via
stacks and strap ends that the router's supply violations name out
(`flow/top/pin_vias.tcl`) and rail feeds and M3 joins in wherever the router's checker,
in a session of its own, finds no violation at them (`flow/top/rail_feeds.tcl`), then
its clock balance), `5_eco.odb` (threshold swaps only, on extracted parasitics; the
top's SS session also swaps to SLVT the drivers of data nets with a pin above 300 ps
of slew), `6_final.odb` with its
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
| four-state reset run (Icarus) | `make xprop` (`xprop-bad`, `xprop-bad-scan`) | no control output unknown after reset; every chain output 0 in every cycle (tied in the RTL), at the top's ports and at a 20-lane slice's beside it | pass on the RTL of 39d806b (1,462 clk and 138 ring_clk edges sampled); `xprop-bad-scan`, on a copy of the slice without the tie of `scan_out`, fails on the top's 32 slice chain outputs and the 20-lane slice's 4, all z. The Verilator bench reads an undriven output as 0, so no bench run can show that copy |
| coverage | `make coverage` (`coverage-bad`) | 90% of lines and branches | 100% and 99.6% in the slice's sign-off run (RTL of 8aa7c67, bench of 200f23f) |
| flat timing across the hierarchy | `make flat-timing` (bad inputs in `layout-checks-bad`) | every mode and corner met, skew 100 ps, every `clk` flop clocked | fails at FF in func and shift mode on the top's own hold miss (-3.3 ps, the 5 endpoints of sign-off's slack item), on the sign-off outputs of 93d9ebf and the slice of 0978f41; the other four sessions pass: setup +5.6 ps at SS, hold +7.0 ps at SS, skew 64.8 to 79.8 ps, every flop clocked (181.0 to 201.8 ps of skew and hold -27.8 ps on 4452c79). The unclocked-flop rule fails as it should with the kit's clock gate unmended (87,665 flops, shift mode, placed netlists) and finds none with it mended |
| SLVT share | `make check-slvt` | at most 35% | slice 16.3% (layout of 3eee2ee); top 20.0% (layout of 4452c79) |
| slice utilization | `make check-utilization` | 54% within a point, placed; the routed figure reported | 53.80% placed (pass), 55.35% routed (layout of 0978f41) |
| top channel widths | `make check-channels` | at most 12 um | pass on the routed top of b67e7f9: up to 11.952 um |
| n-well taps of the top (stands in for sign-off's `wells` item) | `make check-wells` (`check-wells-bad`) | every n-well holds a tap | pass on the GDS of 652705c: 9,761 n-wells, 51,661 taps (26 s), as on b67e7f9 |
| metal gaps of both levels (stands in for the deck's M1 to M3 spacing at short edges, and covers the windows sign-off does not read) | `make check-metal-gaps` (`check-metal-gaps-drawn`, in CI) | no gap on M1 to M9 under the layer's least spacing, at edges of any length and between corners, over the whole die | pass on the GDS of 652705c: slice (86 s) and top (202 s), none on any layer; the GDS of the patch of 3d829d4 fails with one M3 gap of 9.0 nm at (0.506, 225.990) um |
| IR maps | `make ir-maps` | a picture of each level | both drawn from the levels' sign-off runs: slice (above), top (below) |
| IR drop through the hierarchy at 1.25 times the power virus | `make ir-hierarchy` (`ir-hierarchy-bad`) | each slice's pins plus its own drop, and the top's cells, at most 3% per rail | pass on the sign-off outputs of 93d9ebf (top) and 8ca1002 (slice, layout of 0978f41): worst 2.529% (VSS, the top's cells at spine 1's foot), slices up to 1.468% (VDD, u_slice6); an estimate, from the macros' stated power. The top's solver gives one voltage a slice and rail; had u_slice3's pins seen the worst top cell within 5 um of it, its VSS sum would be 2.940% |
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

- The top is not signed off. On its rebuilt layout (93d9ebf) sign-off leaves open:
  - IR: the rows of a spine stop about a micron short of the slices, while the
    spine's outer straps stand in that margin, so each spine rail hangs from the one
    strap of its net in the spine's middle; at spine 1's foot, where the fill
    router's cells draw the most, VSS reads 2.02% at the rail's east end and VDD
    1.82% at its west end. The patch stage feeds rails from those outer straps where
    the router's checker finds room (2,523 rail ends); at spine 1's foot the signal
    wires on M3 leave none, and a cure there needs the rows, or the straps, moved in
    the floorplan, that is a new placement and route.
  - Hold -3.3 ps at FF on 5 scan shift endpoints from the result merge's port
    registers into spine 1's first stage, whose clock arrives about 80 ps later. The
    hold buffers on them are already of the slowest flavour, the launching register
    ends the worst setup path, and the patch stage's hold repair is off, because its
    routing rounds among held wires did not converge on the slice.
  - Data slew up to 0.3377 ns against 0.32 at SS on spine 3's fill heads and the L2
    arbiter's wire; their drivers are SLVT already, and a larger repeater needs a new
    route.
  - The detailed route stops after the router's iteration 12 with 75 violations; the
    patch stage clears those at the ports, and 6 on M2 inside the order FIFO's packed
    flops in the hub column stay in the router's report, though sign-off's routing
    and DRC checks do not report them. The hub column's density was not mended; three
    spreads were tried and not adopted.
- Flat timing on the new layouts fails only at FF, on the top's hold miss above: its
  hold TNS there, -10.0 ps, equals sign-off's for the top alone, so no slice endpoint
  adds to it.
- Sign-off's DRC deck reads M1 to M3 spacing through rules that leave out every gap
  touching an edge of 36 nm or less (and, for the wider spacings, every gap touching
  a longer edge), and it reads the top on 801 of its 4,002 windows. `make
  check-metal-gaps` measures every metal gap against the layer's least spacing over
  the whole die; the deck's other rules, and the wider spacings of M1 to M3 for short
  edges, are read on sign-off's windows only.
- Sign-off's `wells` item reports 6,424 n-wells without a tap in the mirrored slices
  of 93d9ebf and b67e7f9 (6,408 on 4452c79), while each n-well of the GDS holds one; `make
  check-wells` stands in and the item stays open as a fault of the check.
- The register ring's hop field has 4 bits, so one host reaches 16 tops, not 48
  (`doc/integration.rst` proposes three rings of 16).
- The workload now keeps L2 busy (0.9947 beats a cycle, 5 of 961 pacer slots
  dropped), and the pixel rate falls to 0.7807, 0.0007 above the goal. The slice's
  sign-off ran again on it (8ca1002: 40.75 mW, an estimate, IR 0.34% and 0.33%), and
  so did the top's (b67e7f9: 361.97 mW, an estimate). A 16-entry result FIFO in the slice gave 0.786 to 0.792 pixels a cycle in a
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
