Slice grid at the rail ends
===========================

The first whole sign-off run of the slice (layout of 6ba5096) failed only on static IR
drop, at 0.81% on VDD and 0.73% on VSS against the slice's 0.6% share::

    Worstcase IR drop: 5.66e-03 V
    Percentage drop  : 0.81 %

The worst instances were a clock leaf buffer and the delay cells of the leaf balancing,
all at the first sites east of a latent bank column::

    clkbuf_leaf_2_clk                 VDD M1  37.1520 149.8500 0.694336
    u_latent_banks/clock_delay_55113262 VDD M1  37.0170  62.3700 0.695693

Cause
-----

The M1 and M2 rails end at the 2 um halo of each macro column. The M5 strap pairs sit
on a 5.4 um pitch from the core's west edge, so the rail segment east of the even bank
column (halo edge at x = 36.7 um) reached its first via stack at 39.2 um, and the one
east of the odd column (73.4 um) at 77.0 um. Those segments are fed from one side only,
and at 1.27 and 0.83 ohm a square the 18 nm rails drop several millivolts over 3 um
under the clock cells that stand there. The east end of the rows, past the last strap at
131.0 um, is the same case.

Fix
---

``flow/slice/pdn.tcl`` adds one M5 strap pair 0.25 um outside each halo edge, and one
at the east end of the rows, unless a regular pair is already within a micron. The
positions come from the macros' placement. On the current floorplan that is four pairs
(offsets 19.186, 35.882, 72.602 and 134.654 um from the core edge), so the tag and bank
buses lose eight M5 tracks.

Check before the rerun
----------------------

Sign-off's own IR script of that run (its ``ir/VDD.tcl`` and ``ir/VSS.tcl``, with the
same per-instance power of the workload and the same bump sources on the M6 pins) was
run again on the routed database of 6ba5096, with the grid ripped up and rebuilt by the
new script. The layout was not routed again for this, so the straps overlap signal
wires there. It estimates what the new grid does, and the whole sign-off run of the
rebuilt slice is the measurement.

============================ ========== ==========
grid                         VDD drop   VSS rise
============================ ========== ==========
as built (6ba5096)           0.81%      0.73%
with the rail-end pairs      0.38%      0.42%
============================ ========== ==========

The placement of the rebuilt slice came out the same as before (its clock-tree stage
again added 2,222 delay and 4,068 hold buffers, WNS +0.6 ps, hold +8.4 ps), since the
placer does not see M5 straps.
