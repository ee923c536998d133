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

![routed slice](runs/falconet_slice_route.png)

The routed `falconet_slice` (137.4 x 210 um): SRAM columns on the west, the spine
pins on the east edge, power grid hidden.

The design is **not signed off**. The slice passes: its whole sign-off run gives
SIGNOFF PASS (layout of 3eee2ee, testbench of 28e37b8). The top goes through
placement and its clock tree with `make`, but its route has not finished, so it has
no GDS and no whole sign-off run yet (see below).

## Targets and measured results

Figures come from the commits and runs named; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| slice cells | 27,000 estimate, 54,000 ceiling, 81,000 size bound | 69,885 synthesized, 76,895 routed | slice sign-off, layout of 3eee2ee |
| top own cells | 14,000 estimate, 28,000 ceiling | 29,195 synthesized | top placement, f2809d6 |
| lane count | 16 to 20, nearest the cell estimate | 16 | trial synthesis, 33bd8e4 |
| cycles per pixel on hits | 160/LANES = 10 | 10.016 | bench `+test=workload`, b38651f |
| `bench_pixels_per_cycle` (locked goal) | at least 0.78 | 0.751 (missed) | bench `+test=workload`, b38651f |
| slice setup at SS, routed | met | +5.8 ps (sign-off) | slice sign-off, layout of 3eee2ee |
| slice hold at FF, routed | met | +2.8 ps (sign-off) | slice sign-off, layout of 3eee2ee |
| slice utilization | 54% | 53.8% placed, 57.3% routed (missed) | `make check-utilization`, layout of 3eee2ee |
| top setup at SS | met | -160.9 ps placed; -9.3 ps after the clock tree, not routed (missed) | top placement and clock-tree stage, 8f01516 |
| top hold at FF | met | +1.6 ps after the clock tree, not routed | top clock-tree stage, 8f01516 |
| top routing | no overflow | not routed; 155 overflow in a trial global route of four rounds, 328 when the flow's global-route stage stops (GRT-0116) (missed) | trial and `make top-global-route` on the clock-tree database of 8f01516 |
| SLVT share | at most 35% of cells | 16.3% (slice, routed) | `make check-slvt`, layout of 3eee2ee |
| slice static IR drop | 0.6% per rail | 0.38% VDD, 0.42% VSS | slice sign-off, layout of 3eee2ee |
| top static IR drop | 1.8% per rail | not run | |
| line and branch coverage | 90% | 99.8% lines, 99.5% branches | `make coverage` on the RTL and bench of 28e37b8 |
| bench runs | all pass, under 40 s | 11 of 11 pass at both levels; `make sim` 28.7 s of CPU | bench of 28e37b8 on the RTL of e9855ce |
| mutants | 85% all, 70% control | slice 96.7% and 100%; top 93.3% and 95% | slice sign-off 28e37b8; top `--only mutants` in `make ci` on e9855ce |
| protocol models | no error or deadlock | both pass | `make model`, 784745d |

## Sign-off of the slice

The whole run on the routed slice (`signoff run signoff/falconet_slice.toml -j 6
--record`, layout from the flow of 3eee2ee, testbench of 28e37b8) ends in SIGNOFF
PASS with 27 checks passed. Its figures are in `runs/signoff.csv`. The first run,
on the layout of 6ba5096, failed on IR drop at single clock cells where the rails end
at the latent banks' halos, and strap pairs at those rail ends cleared it
(runs/slice_ir_grid.rst).

| check | result |
|---|---|
| slack, every mode and corner | pass: setup +5.8 ps, hold +2.8 ps |
| clocks, electrical, sdc, constrained, exceptions, corners, parasitics | pass |
| equiv, rtl, structure, crossings, design, size | pass |
| bench, gatesim (three power-up states), coverage, mutants | pass (mutants 96.7%, control 100%) |
| placement, grid, routing, drc, lvs, macros | pass (ASAP7 has no LVS deck; the fakeram macros have no layout) |
| power | pass: 39.2 mW under the power-virus workload (an estimate, from the macros' stated power) |
| ir | pass: 0.38% VDD and 0.42% VSS against 0.6% |

![slice IR map](runs/falconet_slice_ir.png)

## Using it

Tools the project needs: `signoff` (the sign-off command installed on the
machine; only its SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, KLayout, Verilator 5, Icarus Verilog, ImageMagick's `convert`, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` for the protocol
models. `.ci/run` installs the Debian packages it uses and checks for the rest.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants`
for both levels, the slice through placement with its floorplan and scan check,
and `signoff run --early` on the placed slice and on the top's netlist.

| command | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make` | both levels to GDS, with hand-off views (the top's route does not finish yet) |
| `make slice-final slice-handoff` | the slice from RTL to GDS, its reports and its views for the top |
| `make signoff` | both levels' whole sign-off runs, then `make own-checks` |
| `make own-checks` | the project's own checks listed below |
| `make model` | both Murphi models with rumur (outside CI) |
| `make sim`, `make check-model` | every bench run in Verilator; bench results against the Python reference model |

Stages of a level, each saving its database in `build/LEVEL/`: `1_synth.v`,
`2_floorplan.odb`, `2_pdn.odb`, `3_place.odb`, `4_cts.odb` (tree, leaf balancing,
chains reordered by leaf, repair at SS and FF; the top builds its tree with
`flow/top/clock_tree.tcl` and `flow/top/clock_trunk.tcl` instead), `5_global.odb`, `5_route.odb`,
`5_eco.odb` (threshold swaps only, on extracted parasitics), `6_final.odb` with its
DEF, netlist, SDC and SPEF, and `6_final.gds`. `build/` holds every result and is
rebuilt from the committed files; a stage reruns when the content of its inputs
changes.

The project's own checks cover what sign-off does not measure. Each fails when it
can't run, and each has a `-bad` target that shows it failing on a bad input.

| check | target | bar | last result |
|---|---|---|---|
| scan shift through every chain | `make scan-sim` (`scan-sim-bad`) | every chain returns its pattern | routed slice of 3eee2ee: four chains of 3,241 and 3,242 pass; top not routed |
| four-state reset run (Icarus) | `make xprop` (`xprop-bad`) | no control output unknown after reset | pass on the RTL of f2809d6 |
| coverage | `make coverage` (`coverage-bad`) | 90% of lines and branches | 99.8% and 99.5% (RTL and bench of 28e37b8) |
| flat timing across the hierarchy | `make flat-timing` | every mode and corner met, skew 100 ps | not run: needs the top's sign-off outputs |
| SLVT share | `make check-slvt` | at most 35% | slice 16.3% (layout of 3eee2ee); top not routed |
| slice utilization | `make check-utilization` | 54% within a point | 57.26% (missed; layout of 3eee2ee) |
| top channel widths | `make check-channels` | at most 12 um | not run on a routed top; 11.88 to 11.99 um on the scratch placement of 1ce29bb |
| IR maps | `make ir-maps` | a picture of each level | slice drawn from its passing sign-off run (above); top not run |

## Documents

- `doc/specification.rst`: the design, formats, resets, floorplan, clocking,
  power grid and budgets
- `doc/interface.rst`: ports, protocols, registers and where requests meet
- `doc/design_review.rst`: the review findings and what covers each

## Open items

Measured misses stand in `signoff/pending` with their figures. Known now:

- The top is not routed. Its clock tree (`flow/top/clock_trunk.tcl`) is a buffered
  trunk to the slice pairs and spine roots, a fishbone for each spine and the
  builder's trees for the hub, the south channel and the ring node, with padding that
  brings every group of registers, and the slices' registers behind their pins, to one
  arrival (927.5 to 950.4 ps at SS). The global router gives the top no track over a
  slice, so every top wire must route in the channels, spines, strips and hub. The
  placement keeps each wire on a path inside its own bounding box: the hub takes the
  width of spine 1, spine 3's fill fields come from spine 0's first stage (half of
  them climb spine 0, half go round slice 0 by the west strip), buffers in the north
  strip carry spine 3's hub-side wires, spine 1's hub-side stages stand in a band at
  the hub's foot, the fill pins stand apart from the L2 request pins, and a check at
  the end of placement carries any load that no L route reaches along a channel. On
  the slice that signs off, placement ends at WNS -160.9 ps (the L2 request FIFO's
  round trip between the hub and the L2 port) and the clock-tree stage at -9.3 ps
  setup and +1.6 ps hold. A trial global route of that database (clock non-default
  rules removed, four rounds) still overflows by 155, against 4,780 for aa08320, in
  the hub's corner above spine 1 and at the L2 port, and the flow's global-route
  stage stops with GRT-0116 at 328 after 100 rounds (record "Top channels, clock tree
  and route"). The top's route, GDS, hand-off views, whole sign-off run, flat timing,
  channel check and IR map wait for that.
- The slice fills 57.3% of its core once routed, against the floorplan's 54%: the
  clock tree, 2,222 balancing buffers and 4,068 hold buffers.
- The locked goal `bench_pixels_per_cycle` (0.78) is missed at 0.751: at 16 lanes
  with refills at the full L2 rate the slices cannot hide every miss. At 20 lanes
  the same workload gave 0.868, but 16 lanes are nearest the cell estimate.
- Mutants that survive the bench and are equivalent by the following arguments,
  left listed: the footprint's tap block of a one-mip pixel (those taps read no bank
  and carry zero weight), a result bit that the FP16 format never sets, a write of
  the MAC lanes' quad count that later writes in the same cycle always override, and
  an inverted clock on one weight word's clock gate, which moves a configuration
  write half a cycle and is seen only if the weights change while pixels are in
  flight, which the specification does not allow.
- The slice is 2.6 times its cell estimate, mostly in flops (12,965) and the
  inverters that ASAP7's QN-only flops need. The whole block is about 640,000
  cells rather than 230,000.
- The RTL is not frozen.
