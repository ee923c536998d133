Slice placement at 16 lanes
===========================

Run: ``make slice-place`` at the RTL of commit d1e1e47 (``LANES`` = 16, ``rst_n``
registered at the slice pin), flow scripts of commit b38651f, six threads. Timing
at SS (0.63 V, 100 C) with scan flops swapped in, clock gates, 5% OCV, the scaled
SRAM views with their 10% derate, 30 ps uncertainty, ideal clocks and
placement-estimated wires.

The first placement of the slice (20 lanes, before the slice registered its reset
pin) missed by 136 ps. The worst paths all began at the ``rst_n`` input, which
carries 450 ps of outside budget and fanned out through a buffer tree to every
register of the tile and latent tags::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_tile_tags/head_ready$_SDFF_PN0_
                            -135.7   slack (VIOLATED)

The slice now registers ``rst_n`` at the pin, and the flow removes the synthesis
buffers before timing-driven global placement and runs a setup repair without
threshold-voltage swaps after ``repair_design``. The remaining worst path runs
from the pixel queue's read pointer through its 16-entry read multiplexer into the
MAC array's tap weights::

    Startpoint: u_pixel_queue/read_index[1]$_SDFFE_PN0P_
    Endpoint: u_mac_array/tap_weight[29]$_DFF_P_

============================ ================= =================
figure                       20 lanes, first   16 lanes, now
============================ ================= =================
synthesised cells            72,458            69,897
die (um)                     139.968 x 210     137.376 x 210
utilization                  53.9%             53.8%
setup WNS at SS (ps)         -135.7            -4.1
setup TNS at SS (ps)         -30,373           -4.1
hold WNS at SS (ps)          +14.6             +19.4
hold WNS at FF (ps)          not run           +4.0
SLVT share of cells          17.1%             16.7%
============================ ================= =================

Scan chains: four, of about 3,290 flops each, stitched by location. Not run yet:
clock tree, routing, extraction and any sign-off timing. The hold figures are
before the clock tree and will move.
