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

The design is **not signed off**. The slice goes from RTL to GDS and hand-off views
with `make`, and its whole sign-off run has been made (verdict below). The top is
placed at +31.7 ps on the slice's views, but it has not been routed: a trial global
route of the placed top overflowed, and the top's whole sign-off run has not been
made.

## Targets and measured results

Figures come from the commits and runs named; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| slice cells | 27,000 estimate, 54,000 ceiling, 81,000 size bound | 69,885 synthesized, 76,891 routed | slice sign-off, 6ba5096 |
| top own cells | 14,000 estimate, 28,000 ceiling | 29,195 synthesized | top placement, f2809d6 |
| lane count | 16 to 20, nearest the cell estimate | 16 | trial synthesis, 33bd8e4 |
| cycles per pixel on hits | 160/LANES = 10 | 10.016 | bench `+test=workload`, b38651f |
| `bench_pixels_per_cycle` (locked goal) | at least 0.78 | 0.751 (missed) | bench `+test=workload`, b38651f |
| slice setup at SS, routed | met | +5.1 ps after the ECO (flow report) | slice routed, 6ba5096 |
| slice hold at FF, routed | met | +4.8 ps (flow report) | slice routed, 6ba5096 |
| slice utilization | 54% | 53.8% placed, 57.3% routed (missed) | slice routed, 6ba5096 |
| top setup at SS, placed | within about -47 ps | WNS +31.7 ps, TNS 0 | top placement, f2809d6 |
| top routing | no overflow | 166,439 overflow in a trial global route | top placement, f2809d6 |
| SLVT share | at most 35% of cells | 16.4% (slice, routed) | `make check-slvt`, 6ba5096 |
| slice static IR drop | 0.6% per rail | 0.81% VDD, 0.73% VSS (missed) | slice sign-off, 6ba5096 |
| top static IR drop | 1.8% per rail | not run | |
| line and branch coverage | 90% | 99.8% lines, 99.5% branches | `make coverage` on the RTL of 6ba5096 with the bench before its power-up change of 25de27f |
| bench runs | all pass, under 40 s | 11 of 11 pass at both levels; sign-off's bench build 33.6 s, `make sim` 67 to 70 s of CPU (listed) | CI trial of ee9be89; timings from the bench change of 25de27f |
| mutants | 85% all, 70% control | slice 93.3% and 90% | slice sign-off, 6ba5096 |
| protocol models | no error or deadlock | both pass | `make model`, 784745d |

## Sign-off of the slice

The whole run on the routed slice (`signoff run signoff/falconet_slice.toml -j 5
--record`, layout from the flow scripts of 6ba5096, testbench with the power-up reset
now committed) ended in SIGNOFF FAIL with one failed check: `ir`. That miss is now
in `signoff/pending`, which leaves the slice OPEN; the run has not been repeated
since. Its figures are in `runs/signoff.csv`.

| check | result |
|---|---|
| slack, every mode and corner | pass: setup +5.1 ps, hold +4.8 ps |
| clocks, electrical, sdc, constrained, exceptions, corners, parasitics | pass |
| equiv, rtl, structure, crossings, design, size | pass |
| bench, gatesim (three power-up states), coverage, mutants | pass (mutants 93.3%, control 90%) |
| placement, grid, routing, drc, lvs, macros | pass (ASAP7 has no LVS deck; the fakeram macros have no layout) |
| power | pass: 39.2 mW under the power-virus workload |
| ir | fail: 0.81% VDD and 0.73% VSS against 0.6% |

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
chains reordered by leaf, repair at SS and FF), `5_global.odb`, `5_route.odb`,
`5_eco.odb` (threshold swaps only, on extracted parasitics), `6_final.odb` with its
DEF, netlist, SDC and SPEF, and `6_final.gds`. `build/` holds every result and is
rebuilt from the committed files; a stage reruns when the content of its inputs
changes.

The project's own checks cover what sign-off does not measure. Each fails when it
can't run, and each has a `-bad` target that shows it failing on a bad input.

| check | target | bar | last result |
|---|---|---|---|
| scan shift through every chain | `make scan-sim` (`scan-sim-bad`) | every chain returns its pattern | routed slice of 6ba5096: four chains of 3,241 and 3,242 pass |
| four-state reset run (Icarus) | `make xprop` (`xprop-bad`) | no control output unknown after reset | pass on the RTL of f2809d6 |
| coverage | `make coverage` (`coverage-bad`) | 90% of lines and branches | 99.8% and 99.5% (RTL of 6ba5096) |
| flat timing across the hierarchy | `make flat-timing` | every mode and corner met, skew 100 ps | not run: needs the top's sign-off outputs |
| SLVT share | `make check-slvt` | at most 35% | slice 16.4% (layout of 6ba5096); top not routed |
| slice utilization | `make check-utilization` | 54% within a point | 57.3% (missed; layout of 6ba5096) |
| top channel widths | `make check-channels` | at most 12 um | not run on a routed top; 11.88 to 11.99 um on the scratch placement of 1ce29bb |
| IR maps | `make ir-maps` | a picture of each level | slice drawn from the sign-off run (above); top not run |

## Documents

- `doc/specification.rst`: the design, formats, resets, floorplan, clocking,
  power grid and budgets
- `doc/interface.rst`: ports, protocols, registers and where requests meet
- `doc/design_review.rst`: the review findings and what covers each

## Open items

Measured misses stand in `signoff/pending` with their figures. Known now:

- The top is not routed. Its trial global route, with the clock nets left out,
  overflowed by 166,439, mostly along spine 0 (which also carries spine 3's fill
  bus), in the middle channel west of the hub and in the south channel by the L2
  pins. Its clock-tree stage stopped in detailed placement: 1,057 dummy loads and
  balancing buffers found no legal site (runs/top_placement.rst). The top's clock tree, route, GDS, hand-off views and whole sign-off run, and
  the flat timing across the hierarchy, wait for that.
- The slice's static IR drop is 0.81% (VDD) and 0.73% (VSS) against 0.6%. The map
  is low almost everywhere; the misses are single clock buffers at the edges of the
  latent bank columns, where the rails meet the macros' halos.
- The slice fills 57.3% of its core once routed, against the floorplan's 54%: the
  clock tree, 2,222 balancing buffers and 4,068 hold buffers.
- The locked goal `bench_pixels_per_cycle` (0.78) is missed at 0.751: at 16 lanes
  with refills at the full L2 rate the slices cannot hide every miss. At 20 lanes
  the same workload gave 0.868, but 16 lanes are nearest the cell estimate.
- Mutant survivors still to answer with better tests: at the slice level a
  constant bit in `tile_tags` slot reads and in the footprint's tap block, and two
  release-compare mutants in `latent_tags` and `tile_tags`; at the top level a
  reference-count increment in `latent_tags`, one bit of the result requantizer's
  shift window, a result bit that the format never sets, an inverted clock on one
  weight word's clock gate, and four control mutants in the line release and lane
  bookkeeping.
- The slice is 2.6 times its cell estimate, mostly in flops (12,965) and the
  inverters that ASAP7's QN-only flops need. The whole block is about 640,000
  cells rather than 230,000.
- The RTL is not frozen.
