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
SIGNOFF PASS (layout of 3eee2ee, RTL of adac0bc). The top goes from RTL to GDS and
hand-off views with `make`. Its second whole sign-off run (layout of 4452c79) still
ends in SIGNOFF FAIL, on hold, a few slews, clock slew and port skew, two routing
spacings at the notch and the n-well item that we hold to be a fault of the check,
as listed below and in `signoff/pending`. IR drop, the RTL comparison and the M9
width rule now pass.

![routed top](runs/falconet_tex_route.png)

The routed `falconet_tex` (868.2 x 455.8 um die with the notch for the L1 cache in
its north-east corner): eight slices in light blue, the hub above slice 2 and
spine 1, spines and channels between the slices, the L2 pins on the south edge.

**RTL freeze.** The RTL was frozen at commit e9855ce. A later change needs a reason
from a report, a review or a failing test. One has been made since: adac0bc keeps
only the upper bits of the share adapter's cube_step and step_increase, whose bit 0
is constant, because synthesis removed cube_step[0] and the top's sign-off run of
6d14c36 then failed its RTL comparison. All 11 bench runs pass on it, and both
levels' sign-off runs below use the RTL of adac0bc.

## Targets and measured results

Figures come from the commits and runs named; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| slice cells | 27,000 estimate, 54,000 ceiling, 81,000 size bound | 69,885 synthesized, 76,895 routed | slice sign-off, layout of 3eee2ee |
| top own cells | 14,000 estimate, 28,000 ceiling | 29,514 synthesized (over the ceiling; within sign-off's size bound) | top sign-off, RTL of adac0bc |
| lane count | 16 to 20, nearest the cell estimate | 16 | trial synthesis, 33bd8e4 |
| cycles per pixel on hits | 160/LANES = 10 | 10.016 | bench `+test=workload`, b38651f |
| `bench_pixels_per_cycle` (locked goal) | at least 0.78 | 0.751 (missed) | bench `+test=workload`, b38651f |
| slice setup at SS, routed | met | +5.8 ps (sign-off) | slice sign-off, layout of 3eee2ee |
| slice hold at FF, routed | met | +2.8 ps (sign-off) | slice sign-off, layout of 3eee2ee |
| slice utilization | 54% | 53.8% placed, 57.3% routed (missed) | `make check-utilization`, layout of 3eee2ee |
| top setup at SS | met | -3.4 ps (sign-off; 1 endpoint), the same in the flow's final report (missed) | top sign-off, layout of 4452c79 |
| top hold at FF | met | -27.3 ps (sign-off; 97 endpoints), the same in the flow's final report (missed) | top sign-off, layout of 4452c79 |
| top routing | no overflow, no violation | 197 overflow after four rounds of global route, 2 spacing violations at the notch after detailed route (missed) | `make top-route` and top sign-off, layout of 4452c79 |
| SLVT share | at most 35% of cells | 16.3% slice, 20.0% top | `make check-slvt`, layouts of 3eee2ee and 4452c79 |
| slice static IR drop | 0.6% per rail | 0.38% VDD, 0.42% VSS | slice sign-off, layout of 3eee2ee |
| top static IR drop | 1.8% per rail | 1.70% VDD, 1.54% VSS | top sign-off, layout of 4452c79 |
| line and branch coverage | 90% | 99.8% lines, 99.5% branches | `make coverage` on the RTL of adac0bc and bench of 28e37b8 (in `make ci` from fc7757e) |
| bench runs | all pass, under 40 s | 11 of 11 pass at both levels; `make sim` 29.3 s of CPU | bench of 28e37b8 on the RTL of adac0bc |
| mutants | 85% all, 70% control | slice 96.7% and 100%; top 93.3% and 95% | slice sign-off 28e37b8; top `--only mutants` in `make ci` on e9855ce |
| protocol models | no error or deadlock | both pass | `make model`, 784745d |

## Sign-off of the slice

The whole run on the routed slice (`signoff run signoff/falconet_slice.toml -j 6
--record`, layout from the flow of 3eee2ee, testbench of 28e37b8) ends in SIGNOFF
PASS with 27 checks passed. Run again on the RTL of e9855ce and of adac0bc (the
top's RTL changed there, and the slice's run counts it), it gave the same verdict
and figures. Its
figures are in `runs/signoff.csv`. The first run,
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

## Sign-off of the top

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
| power | pass: 341.1 mW under the power-virus workload, each slice at the 39.23 mW of its own run |
| ir | pass: 1.70% VDD and 1.54% VSS against 1.8%, both at spine 0's foot |
| levels | pass: the slice's whole run on the same GDS and RTL |
| goals | open: bench_pixels_per_cycle 0.7508 against 0.78 |

![top IR map](runs/falconet_tex_ir.png)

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
`flow/top/clock_tree.tcl` and `flow/top/clock_trunk.tcl` instead), `5_global.odb`, `5_route.odb`,
`5_eco.odb` (threshold swaps only, on extracted parasitics), `6_final.odb` with its
DEF, netlist, SDC and SPEF, and `6_final.gds`. `build/` holds every result and is
rebuilt from the committed files; a stage reruns when the content of its inputs
changes.

The project's own checks cover what sign-off does not measure. Each fails when it
can't run, and each has a `-bad` target that shows it failing on a bad input.

| check | target | bar | last result |
|---|---|---|---|
| scan shift through every chain | `make scan-sim` (`scan-sim-bad`) | every chain returns its pattern | routed slice of 3eee2ee: four chains of 3,241 and 3,242 pass; routed top of 4452c79 with the slice netlist in each slice: all 36 chains pass (94 s) |
| four-state reset run (Icarus) | `make xprop` (`xprop-bad`) | no control output unknown after reset | pass on the RTL of adac0bc |
| coverage | `make coverage` (`coverage-bad`) | 90% of lines and branches | 99.8% and 99.5% (RTL of adac0bc, bench of 28e37b8) |
| flat timing across the hierarchy | `make flat-timing` | every mode and corner met, skew 100 ps | fails on the sign-off outputs of 4452c79: func setup -50.4 ps at SS, hold -27.8 ps at FF, skew 181.0 to 201.8 ps; every session fails on skew and hold |
| SLVT share | `make check-slvt` | at most 35% | slice 16.3% (layout of 3eee2ee); top 20.0% (layout of 4452c79) |
| slice utilization | `make check-utilization` | 54% within a point | 57.26% (missed; layout of 3eee2ee) |
| top channel widths | `make check-channels` | at most 12 um | pass on the routed top of 4452c79: 0 to 11.988 um |
| n-well taps of the top (stands in for sign-off's `wells` item) | `make check-wells` (`check-wells-bad`) | every n-well holds a tap | pass on the GDS of 4452c79: 9,761 n-wells, 51,661 taps (26 s) |
| IR maps | `make ir-maps` | a picture of each level | both drawn from the levels' sign-off runs: slice (above), top (below) |

## Documents

- `doc/specification.rst`: the design, formats, resets, floorplan, clocking,
  power grid and budgets
- `doc/interface.rst`: ports, protocols, registers and where requests meet
- `doc/design_review.rst`: the review findings and what covers each

## Open items

Measured misses stand in `signoff/pending` with their figures. Known now:

- The top's layout misses sign-off (records "Top route and sign-off" and "Top
  rebuilt after its first sign-off"). Its clock tree (`flow/top/clock_trunk.tcl`) is
  a buffered trunk to the slice pairs and spine roots, a fishbone for each spine and
  the builder's trees for the hub, the south channel, the L2 port and the ring node,
  with padding that brings every group of registers, and the slices' registers
  behind their pins, to one arrival at SS. Every top wire routes in the channels,
  spines, strips and hub. Global route runs four rip-up rounds with congestion
  allowed and leaves 197 overflow in the hub's corner and at the L2 port. Causes
  found and not yet mended:
  - The groups meet at SS but spread over 66 ps at FF. They need 11 to 32 padding
    buffers each to reach the slices' registers, a buffer at FF takes 0.61 of its
    delay at SS, and the trunk's wires keep theirs. The hub's registers then run
    ahead of spine 1's at FF, which gives the hold misses, and the fill router's
    registers miss the port skew at FF and TT.
  - The tree builder placed the south group's branch buffer in spine 1's channel,
    toward one reset controller register that stands there, and its leaves see
    101.7 ps of clock slew at TT.
  - The L2 arbiter's request FIFO reaches the L2 port at the south edge and comes
    back within one cycle, over two wires of about 170 ps each; that path holds the
    last setup miss and the worst data slew.
  - The notch's obstructions reach the notch's edge, where the request pins stand,
    and two wires to those pins break spacing to them.
  - Flat timing fails on 181 to 202 ps of skew through the hierarchy. Inside one
    slice the flops spread over 107 ps (two registers on branch nets get no delay
    from the leaf balancing, whose window is also narrower than one buffer), the
    top balances to the slice view's path extremes (mean 421.9 ps at SS) while the
    slice's flops arrive about 502 ps after its pin, and the top's own flops spread
    over 182 ps.
  - Sign-off's `wells` item reports 6,408 n-wells without a tap in the mirrored
    slices, while each n-well of the GDS holds one; `make check-wells` stands in and
    the item stays open as a fault of the check.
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
- The RTL was frozen at e9855ce; adac0bc changed the share adapter for the top's
  `rtl` report, and that item now passes.
