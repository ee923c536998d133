Trial synthesis and the lane count
==================================

Run: slice synthesis with ``flow/synth.tcl`` at commit 33bd8e4, once with
``LANES`` = 16 and once with 20 (parameter default edited in a scratch copy of the
RTL), slow-corner Liberty, flops mapped to ``DFFHQNx1`` (the scan swap to ``SDFH``
comes before placement), clock gates in. The top's own logic was counted by the
top's unit synthesis (slices as black boxes).

Cells per unit of ``falconet_slice`` (ASAP7 cells, buffers and inverters included):

=============== ========== ========== ======== ===========
unit            LANES = 16 LANES = 20 flops    clock gates
=============== ========== ========== ======== ===========
ingress              2,845      2,845      984           9
footprint           11,475     11,475    1,098           6
latent_tags          7,164      7,164    1,686          32
pixel_queue         10,361     10,361    2,815          16
tile_tags           11,904     12,005    2,598          68
block_store            324        324        7           0
decompress           6,062      6,062      401           2
latent_banks             9          9        0           0
weights              3,071      3,071      972          30
mac_array           17,705     20,347    2,012           9
egress               2,111      2,124      316           8
slice glue             619        619      306           0
**total**       **73,650** **76,406**   13,195         180
=============== ========== ========== ======== ===========

Cell area is 14,556 um2 at 16 lanes, of which 4,617 um2 are the twelve SRAM macros.
SLVT cells are 25.6% of the total at 16 lanes and 27.2% at 20.

ASAP7's flops have only an inverted output, so every register bit needs an
inverter. Those 6,400 ``INVx1`` cells and about 7,000 buffers make up 28,458 of
the 73,650 cells. The flops alone (13,195) are about twice the plan's 5,800 to
7,700, mostly in the pixel queue (16 entries of 176 bits), the tile slots with
their read queue, and the latent tags.

Choice
------

Both lane counts put the slice far above the estimate of 27,000 cells. 16 lanes
are nearest, so ``LANES`` is 16. The estimate is corrected to about 74,000 cells
per slice. That is under the size check's bound of 81,000 (1.5 times the ceiling
of 54,000 in the limits) and leaves the whole block at about 600,000 cells rather
than 230,000.

At 16 lanes a pixel takes 160/16 = 10 cycles per slice, so eight slices return
0.8 results per cycle at the top. The MAC array reaches exactly 10.0 cycles per
pixel on back-to-back pixels once a filter or layer-1 group may run as two halves
on single quads (unit bench over 1,000 pixels; 20 lanes stay at 8.0).

The top's own logic came to 15,653 cells at its unit synthesis (6,197 flops, 162
clock gates), against the estimate of 14,000. The spine stages account for 4,264
of the flops.
