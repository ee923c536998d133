Metal gaps at short edges, and the chain outputs' tie
=====================================================

Two faults passed every test of CI on 3d829d4: an M3 gap of the top's GDS under the
kit's 18 nm, which sign-off's DRC does not read, and a slice RTL without the tie of its
chain outputs (``assign scan_out = 4'd0;`` removed), which no bench run shows. This
record gives the test that each lacked, the cause of the gap, the change to the top's
patch stage, and the layout built again from the committed files on a new machine.

The deck's M1 to M3 spacing rules
---------------------------------

The flow's KLayout deck, which sign-off runs, reads M1, M2 and M3 spacing through
rules that each take a gap marker and leave it out when it touches an edge of some
length class::

    m3.space(18.nm).polygons.not_interacting(m3.edges.with_length(0..36.nm))  # M3.S.1
    m3.space(25.nm).polygons.not_interacting(m3.edges.with_length(36.nm..100.mm))  # M3.S.2

A gap bounded by one edge of 36 nm or less, such as a line end or the short bottom of
a notch, is left out of M3.S.1, and any gap that touches a longer edge is left out of
M3.S.2 to M3.S.4-5; only the corner rule M3.S.6 (20 nm, Euclidean) remains, and it too
leaves out gaps beside long facing edges. A drawing of three M3 gaps of 10 nm
(``scripts/metal_gap_cases.py 10``: a line end facing a crossing wire's side, two line
ends on one track, two line ends corner to corner) gave the deck one marker, M3.S.6 at
the corner pair, and none at the other two. Sign-off also reads a die this large on 801
of its 4,002 windows of 10 um.

The new check, ``scripts/check_metal_gaps.py`` (``make check-metal-gaps``), measures
every gap on M1 to M9 of a GDS, at edges of any length and between corners, against
the layer's least spacing in the deck (M1.S.1 to M9.S.1: 18, 18, 18, 24, 24, 32, 32,
40 and 40 nm), over the whole die, and fails on any gap under it, on a missing GDS,
cell or layer. ``make check-metal-gaps-drawn``, in CI, runs it on the drawing above
at 10 nm, where it must fail with four edge pairs (two at the corner pair), at 18 nm,
where it must pass, and on a missing GDS, where it must fail. The kit's cells, each
placed alone, and the routed slice have no gap under the least spacing on any layer.

The gap at the west edge
------------------------

The patch stage's edit session of 3d829d4, run in a scratch folder on the route below
and streamed to GDS there, gave the check one gap on the whole die::

    M3  30/0  least spacing 18 nm  edge pairs under it 1
      M3 gap 9.0 nm at (0.506, 225.990) um

It lies between two M3 joins of VDD on the strap at 0.432 um (``flow/top/pin_vias.tcl``).
The rails at 225.18 and 225.72 um had lost their stacks on that strap at the scan
ports, and both were joined to the whole stack at 226.26 um, so the joins ran side by
side from 225.737 to 226.243 um. The first check of the rail feeds found a violation
at the join from 225.18 um and built it again at the next place across the pads,
0.027 um east of the centre, while the other stayed at the centre: 0.009 um apart,
one net, a notch whose bottom is a 9 nm edge of the pad. The router's checker, which
the patch runs on every new shape, reported nothing there; sign-off's routing check
leaves spacing between supply wires to the deck, which leaves out this gap as above.

The three places across the pads now stand 0.036 um apart (centre, east and west,
the outer two reaching the pads' edges, 0.09 um wide), so two joins of one net at
neighbouring places leave 0.018 um, M3's least spacing, between them.

The layout built again
----------------------

The build folder was empty on this machine, so ``make top-final`` built both levels
from the committed files of 652705c (slice stages at eight threads, the top's route at
11). The slice came out with its recorded figures (setup +7.6 ps and hold -4.3 ps at SS
in the ECO's report). The top repeated its records stage by stage: global route -8.6
ps setup, -12.5 ps TNS, +10.1 ps hold; the router's counts 15,886, 2,900, 2,557, 521,
191, 121, 93, 82, 79, 79, 78, 75 and 75 after iterations 0 to 12 (9,841 s for the stage,
with the scratch runs beside it); the patch removed 140 stack shapes, cut back 12 strap
ends and joined 43 rails, and kept 2,561 of 4,717 feeds and joins after four checks,
with the same 38 joins kept as before. The flow's final report read setup +5.6 ps at SS
and hold -3.3 ps at FF (TNS -10.0 ps), as before.

================================== ======================================================
run                                result
================================== ======================================================
check, scratch patch of 3d829d4    1 M3 gap, 9.0 nm at (0.506, 225.990) um
``make check-metal-gaps``, 652705c slice: none on any layer (86 s); top: none on any
                                   layer (202 s, eight threads)
================================== ======================================================

The chain outputs' tie
----------------------

The slice ties its chain outputs to 0 in the RTL, since the chains are stitched after
synthesis. Without the tie the outputs are undriven. The bench, built by Verilator,
reads an undriven output as 0, so no bench run, and no mutant count drawn from those
runs, can show it. The four-state run (``make xprop``, Icarus) now holds every chain
output at 0 in every clk cycle, at the top's 36 ports and at the ports of a 20-lane
slice that runs idle beside the top on the same clock and reset, and also checks that
slice's control outputs once the reset ends. On a copy of the slice without the tie
(``make xprop-bad-scan``) it fails from the first edge: the top's ``scan_out`` reads
``0000`` followed by 32 z bits and the 20-lane slice's reads ``zzzz``, 3,094 clk edges
in all. On the RTL of 39d806b it passes (1,462 clk and 138 ring_clk edges sampled). CI
now runs ``make xprop xprop-bad xprop-bad-scan``; the whole of ``.ci/run`` on a clean
clone of f7d55b3, with an empty HOME, passed in 14.5 minutes.

Sign-off's layout checks on 652705c
-----------------------------------

``signoff run signoff/falconet_tex.toml --only drc,lvs,routing -j 12`` on the layout
of 652705c (about 14 minutes, beside the scratch runs' last steps): SIGNOFF PARTIAL,
routing passed (5 of 5 items) and drc passed (801 of 4,002 windows, no marker); lvs
stood on its ``tool:`` row alone, the wells item reading 6,424 n-wells without a tap in
the mirrored slice copies as on 93d9ebf, while ``make check-wells`` passes on the same
GDS (9,761 n-wells, 51,661 taps). The row stays.

Not done
--------

The whole sign-off run has not been repeated on the layout of 652705c; its other
figures are those of 93d9ebf, from which it differs by the place of one M3 join (the
flow's final report reads the same slack). Rules other than spacing, and M1 to M3's
wider spacings between short edges (M3.S.4-5, 31 nm), are read by sign-off's deck on
its windows only.
