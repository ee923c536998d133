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
SIGNOFF PASS (layout of 3eee2ee, RTL and testbench of e9855ce). The top now goes
from RTL to GDS and hand-off views with `make`, and its first whole sign-off run
(layout of 6d14c36) ends in SIGNOFF FAIL: setup, hold, slew, clock skew, IR drop,
the M9 width rule, the n-well taps of the mirrored slices and the RTL comparison of
one register miss, as listed below and in `signoff/pending`.

![routed top](runs/falconet_tex_route.png)

The routed `falconet_tex` (868.2 x 455.8 um die with the notch for the L1 cache in
its north-east corner): eight slices in light blue, the hub above slice 2 and
spine 1, spines and channels between the slices, the L2 pins on the south edge.

**RTL freeze.** The RTL is frozen at commit e9855ce: no file under `rtl/` has
changed since, and both levels' whole sign-off runs below use that RTL. A later change needs a
reason from a report, a review or a failing test; the first such reason is open
(the `rtl` item of the top's sign-off run, below).

## Targets and measured results

Figures come from the commits and runs named; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| slice cells | 27,000 estimate, 54,000 ceiling, 81,000 size bound | 69,885 synthesized, 76,895 routed | slice sign-off, layout of 3eee2ee |
| top own cells | 14,000 estimate, 28,000 ceiling | 29,567 synthesized (over the ceiling; within sign-off's size bound) | top sign-off, RTL of e9855ce |
| lane count | 16 to 20, nearest the cell estimate | 16 | trial synthesis, 33bd8e4 |
| cycles per pixel on hits | 160/LANES = 10 | 10.016 | bench `+test=workload`, b38651f |
| `bench_pixels_per_cycle` (locked goal) | at least 0.78 | 0.751 (missed) | bench `+test=workload`, b38651f |
| slice setup at SS, routed | met | +5.8 ps (sign-off) | slice sign-off, layout of 3eee2ee |
| slice hold at FF, routed | met | +2.8 ps (sign-off) | slice sign-off, layout of 3eee2ee |
| slice utilization | 54% | 53.8% placed, 57.3% routed (missed) | `make check-utilization`, layout of 3eee2ee |
| top setup at SS | met | -60.6 ps (sign-off; 397 endpoints), -0.5 ps in the flow's final report (missed) | top sign-off, layout of 6d14c36 |
| top hold at FF | met | -23.1 ps (sign-off; 112 endpoints), -35.5 ps in the flow's final report (missed) | top sign-off, layout of 6d14c36 |
| top routing | no overflow, no violation | 122 overflow after four rounds of global route, 1 M4 spacing violation after detailed route (missed) | `make top-route`, fc7757e; top sign-off, layout of 6d14c36 |
| SLVT share | at most 35% of cells | 16.3% slice, 19.5% top | `make check-slvt`, layouts of 3eee2ee and 6d14c36 |
| slice static IR drop | 0.6% per rail | 0.38% VDD, 0.42% VSS | slice sign-off, layout of 3eee2ee |
| top static IR drop | 1.8% per rail | 13.10% VDD, 2.23% VSS (missed) | top sign-off, layout of 6d14c36 |
| line and branch coverage | 90% | 99.8% lines, 99.5% branches | `make coverage` on the RTL of e9855ce and bench of 28e37b8 (in `make ci` from fc7757e) |
| bench runs | all pass, under 40 s | 11 of 11 pass at both levels; `make sim` 28.7 s of CPU | bench of 28e37b8 on the RTL of e9855ce |
| mutants | 85% all, 70% control | slice 96.7% and 100%; top 93.3% and 95% | slice sign-off 28e37b8; top `--only mutants` in `make ci` on e9855ce |
| protocol models | no error or deadlock | both pass | `make model`, 784745d |

## Sign-off of the slice

The whole run on the routed slice (`signoff run signoff/falconet_slice.toml -j 6
--record`, layout from the flow of 3eee2ee, testbench of 28e37b8) ends in SIGNOFF
PASS with 27 checks passed. Run again on the RTL of e9855ce (the top's RTL changed
there, and the slice's run counts it), it gave the same verdict and figures. Its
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

The first whole run on the routed top (`signoff run signoff/falconet_tex.toml -j 12
--record`, layout of 6d14c36, RTL and testbench of e9855ce, beside the slice's
passing run on the same RTL) ends in SIGNOFF FAIL: 20 checks pass; rtl, ir, drc,
lvs, clocks and electrical fail; routing, slack and goals are open (pending).
Record: "Top route and sign-off" in `runs/`. The DRC markers lie at the bump rows
of the top's grid (y = 240.38 um is one of them).

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass |
| size, equiv, structure, crossings | pass |
| rtl | fail: synthesis removed the share adapter's cube_step[0] (constant 1 once loaded), and 17 registers' next states are then unmatched |
| placement, macros, grid, corners, parasitics, sdc, constrained, exceptions | pass |
| routing | open: 1 M4 spacing violation beside the hub |
| drc | fail: M9.W.5, 218 markers where the top's M9 bump straps are wider than 2 um (801 of 4,002 windows checked) |
| lvs | fail: 6,408 n-wells reach no tap, reported inside the mirrored slice copies |
| slack | open: setup -60.6 ps at SS (397 endpoints), hold -23.1 ps at FF (112) and -10.0 ps at TT, pulse width -9.0 ps |
| clocks | fail: 360.6 ps of clock slew at two spine 3 flops hung on a leaf 190 um away; port registers up to 51.1 ps from the mean arrival against 47.2 ps |
| electrical | fail: data slew over 0.32 ns at 147 pins at SS |
| power | pass: 340.8 mW under the power-virus workload, each slice at the 39.23 mW of its own run |
| ir | fail: 13.10% VDD (the middle channel under the notch's edge) and 2.23% VSS against 1.8% |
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
| scan shift through every chain | `make scan-sim` (`scan-sim-bad`) | every chain returns its pattern | routed slice of 3eee2ee: four chains of 3,241 and 3,242 pass; routed top of 6d14c36 with the slice netlist in each slice: all 36 chains pass (96 s) |
| four-state reset run (Icarus) | `make xprop` (`xprop-bad`) | no control output unknown after reset | pass on the RTL of e9855ce |
| coverage | `make coverage` (`coverage-bad`) | 90% of lines and branches | 99.8% and 99.5% (RTL of e9855ce, bench of 28e37b8) |
| flat timing across the hierarchy | `make flat-timing` | every mode and corner met, skew 100 ps | fails on the sign-off outputs of 6d14c36: func setup -122.8 ps at SS, hold -23.1 ps at FF, skew 244.6 to 249.2 ps; shift at SS, FF and TT fail on skew, and at FF and TT on the same hold misses |
| SLVT share | `make check-slvt` | at most 35% | slice 16.3% (layout of 3eee2ee); top 19.5% (layout of 6d14c36) |
| slice utilization | `make check-utilization` | 54% within a point | 57.26% (missed; layout of 3eee2ee) |
| top channel widths | `make check-channels` | at most 12 um | pass on the routed top of 6d14c36: 0 to 11.988 um |
| IR maps | `make ir-maps` | a picture of each level | both drawn from the levels' sign-off runs: slice (above), top (below) |

## Documents

- `doc/specification.rst`: the design, formats, resets, floorplan, clocking,
  power grid and budgets
- `doc/interface.rst`: ports, protocols, registers and where requests meet
- `doc/design_review.rst`: the review findings and what covers each

## Open items

Measured misses stand in `signoff/pending` with their figures. Known now:

- The top's layout misses sign-off (record "Top route and sign-off"). Its clock
  tree (`flow/top/clock_trunk.tcl`) is a buffered trunk to the slice pairs and
  spine roots, a fishbone for each spine and the builder's trees for the hub, the
  south channel and the ring node, with padding that brings every group of
  registers, and the slices' registers behind their pins, to one arrival. Every top
  wire routes in the channels, spines, strips and hub. Global route runs four
  rip-up rounds with congestion allowed (more rounds only lengthened detours) and
  leaves 122 overflow in the hub's corner and at the L2 port; detailed route leaves
  one M4 spacing violation there. Causes found and not yet mended:
  - The L2 inputs' budget counts from the mean clock arrival, and the south
    channel's registers are clocked after it at FF, so their hold buffers take the
    setup budget at SS (setup and hold both miss on the same inputs).
  - Two of spine 3's stage registers that stand at spine 0's foot hang on a spine 3
    clock leaf 190 um away (the tree groups a spine's registers by x only, and
    spines 0 and 3 share x), which gives 360 ps of clock slew and the pulse-width
    miss.
  - The middle channel east of the hub, under the notch's south edge, drops 13.1%
    on VDD: its cells are fed from afar.
  - n-wells without a tap are reported inside the mirrored slice copies only; the
    cause is not known yet.
  - The top's M9 straps under the bumps are wider than the deck's 2 um (M9.W.5).
  - Synthesis removes cube_step[0] of the share adapter (constant 1 once loaded),
    and sign-off's comparison with the RTL then fails on trial_cube. Listing it
    under `[[retimed]]` could not be decided (sign-off saw nothing behind the
    entry change in its random cycles), so the mend is an RTL change after the freeze.
  - Flat timing fails: at SS the top's flops are clocked from 871 to 1,121 ps and
    the slices' from 907 to 1,041 ps (249.2 ps of skew against 100), and setup
    misses by 122.8 ps.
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
- The RTL is frozen at e9855ce, with the share adapter's open `rtl` item above as
  the first reason for a change.
