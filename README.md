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

![placed slice](runs/falconet_slice_place.png)

The placed `falconet_slice` at 16 lanes (137.4 x 210 um, 53.8% utilization):
SRAM columns on the west, the spine pins on the east edge.

The design is **not signed off**. The slice is placed and meets its placed
timing target; the top has been placed only in a scratch build, at -83 ps (target
about -47 ps). Clock trees, routing, GDS and a whole sign-off run are the next
work.

## Targets and measured results

Figures come from the commits and runs named; run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| slice cells | 27,000 estimate, 54,000 ceiling, 81,000 size bound | 69,897 at 16 lanes | slice placement, b38651f |
| top own cells | 14,000 estimate, 28,000 ceiling | 21,772 | top synthesis, cdd452b |
| lane count | 16 to 20, nearest the cell estimate | 16 | trial synthesis, 33bd8e4 |
| cycles per pixel on hits | 160/LANES = 10 | 10.016 | bench `+test=workload`, b38651f |
| `bench_pixels_per_cycle` (locked goal) | at least 0.78 | 0.751 (missed) | bench `+test=workload`, b38651f |
| slice setup at SS, placed | within about -47 ps | WNS -4.1 ps, TNS -4.1 ps | slice placement, b38651f |
| slice hold at FF, placed | not negative | +4.0 ps (before the tree) | slice placement, b38651f |
| slice utilization | 54% | 53.8% | slice placement, b38651f |
| top setup at SS, placed | within about -47 ps | WNS -83.3 ps, TNS -295.5 ps (missed) | top placement, scratch build, 1ce29bb scripts |
| SLVT share | at most 35% of cells | 16.7% (slice, placed) | slice placement, b38651f |
| bench runs | all pass, under 40 s | 11 of 11 pass at both levels | CI trial, 362d307 |
| mutants | 26 of 30 and 14 of 20 | pass at both levels (top: 26 of 30 after the unmapped-address reads) | CI trial, 362d307 |
| protocol models | no error or deadlock | both pass | `make model`, 784745d |
| static IR drop | 3% per rail at 1.25x power-virus power | not run | |
| timing in every mode and corner | met | not run | |

## Using it

Tools the project needs: `signoff` (the sign-off command installed on the
machine; only its SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, Verilator 5, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and `rumur` for the protocol models. `.ci/run` installs the Debian
packages it uses and checks for the rest.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants`
for both levels, the slice through placement with its floorplan and scan check,
and `signoff run --early` on the placed slice and on the top's netlist.

| command | what it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | both Murphi models with rumur (outside CI) |
| `make -f mk/sim.mk sim` | every bench run in Verilator |
| `make -f mk/sim.mk check-model` | bench results against the Python reference model |
| `make slice-place`, `make slice-views` | slice synthesis, floorplan, grid, placement and its timing views |
| `make top-synth` ... `make top-place` | the same stages for the top |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, formats, resets, floorplan, clocking,
  power grid and budgets
- `doc/interface.rst`: ports, protocols, registers and where requests meet
- `doc/design_review.rst`: the review findings and what covers each

## Open items

Measured misses stand in `signoff/pending` with their figures. Known now:

- The locked goal `bench_pixels_per_cycle` (0.78) is missed at 0.751: at 16 lanes
  with refills at the full L2 rate the slices cannot hide every miss. At 20 lanes
  the same workload gave 0.868, but 16 lanes are nearest the cell estimate.
- Mutant survivors still to answer with better tests: a reference-count
  increment in `latent_tags`, one bit of the result requantizer's shift window,
  a result bit that the format never sets, an inverted clock on one weight word's
  clock gate, and four control mutants in the line release and lane bookkeeping.
- The slice is 2.6 times its cell estimate, mostly in flops (13,200) and the
  inverters that ASAP7's QN-only flops need. The whole block is about 580,000
  cells rather than 230,000.
- Clock trees, routing, GDS, hand-off views, power, IR drop and whole sign-off
  runs have not been made.
