Top route and sign-off
======================

Runs of the committed flow in the build (``make top-global-route``, ``make
top-route``, ``make top-final``, ``make top-handoff``) on the clock-tree database of
8f01516 and the slice views of 3eee2ee, eight threads a stage. Trials ran in scratch
folders with four or six threads.

Global route
------------

The flow's global-route stage (flow/global_route.tcl: 50 rip-up rounds, clock
non-default rules on) did not converge at the top. Run by ``make top-global-route`` on
the clock-tree database it printed GRT-0273 after 50 rounds (the rule dropped for
clk_south), ran 50 more, and stopped with GRT-0116 at 328 overflow after 3,031 s
(record "Top channels, clock tree and route", section "Port and corner"). Run again
with congestion allowed, the same 100 rounds (46 minutes) again ended at 328, and the
worst setup slack on their parasitics was -1,314.4 ps before repair; the run was
stopped in its repair, whose first pass (repair_design) had not finished after about ten minutes.

Trials on the same database:

=========================================== ========== ============ ===========
trial                                       overflow   setup (ps)   hold (ps)
=========================================== ========== ============ ===========
four rounds, rules on, with timing          122 (a)    -136.6       -37.9
CUGR (global_route -use_cugr), rules on     21,897     not timed    not timed
=========================================== ========== ============ ===========

(a) Printed by the flow's stage on the same database; the trial's own report lists
95 overflowing gcell edges. CUGR took 46 s and left 12,483 nets overflowing: it does
not see the top's channels, and was dropped.

Each rip-up round after the fourth moved wires onto longer detours without clearing
the hub's corner, so the top's stage (flow/top/global_route.tcl) runs the flow's
script with four rounds and with congestion allowed. Its result:

- overflow 122 (M2 to M7; worst gcell edge 9 horizontal and 7 vertical over its
  capacity), in the hub's corner above spine 1 and at the L2 port;
- before repair: setup -124.5 ps, hold -72.6 ps;
- after repair_design, setup repair (31 buffers, 154 resized, to +0.7 ps) and hold
  repair (60 buffers; RSZ-0064, not all within the 10 ps margin): setup -33.0 ps
  (TNS -640.2 ps), hold -41.4 ps (TNS -1,662.3 ps); 1,449 s in all.

The setup misses are the L2 fill inputs into the fill router's beat registers
(l2_fill_data[49] to beat_data[49], -33.0 ps); the hold misses are the same L2
inputs at FF. Timed alone at FF on the same database, 111 endpoints miss hold, all
behind l2_req_ready, l2_fill_valid, l2_fill_tag and l2_fill_data (worst -39.8 ps);
at SS 11 miss (l2_req_ready into the L2 port's load selects, worst -8.2 ps). The
inputs' budget counts from the mean clock arrival, and the south channel's registers
are clocked 27 ps after that mean at SS and about 40 ps after it at FF, with the
SDC's 5% derates on both sides of roughly 950 ps (SS) and 570 ps (FF) of insertion.
The hold buffers that the FF corner needs (up to ten BUFx2 on one input) then take
the setup budget at SS. The window between the two is the open item of the top's
timing.

Detailed route
--------------

``make top-route`` (flow/detail_route.tcl, eight threads; the top keeps up to 5,000
violations, so that the stages after it and sign-off can measure the layout) on that
database:

======== ===========
pass     violations
======== ===========
0        14,803
1        2,715
2        2,054
3        379
4        246
10       115
20       26
22       3
50       1
52       1
======== ===========

It stopped after pass 52 and 6,247 s with one violation left: M4 metal spacing between net13313 and
an obstruction at (444.04, 253.82) um, beside the hub's corner. The route keeps it.

Net names
---------

The ECO's first TT session on the routed database printed 1,000 STA-1652 warnings
(``pin clkspine1_leaf5_3:164 not found``) while reading its own SPEF. 1,049 nets of
the top are named after the buffers that drive them (clock trunk, pads and leaves;
spine 3's fill buffers; scan and mend detours), and a SPEF node of such a net reads
as a pin of the instance of that name, so the reader dropped those nodes. With those
nets in pieces, the SS session read -199.8 ps of setup and -108.9 ps of hold. The top's
route now goes through flow/top/net_names.tcl, which gives each such net the suffix
``_net`` and stops if that name is taken or a clash is left (seen to stop on a copy of
the routed database with a net ``clkpad_south_1_net`` added). After it the sessions
read no warning.

ECO and final timing
--------------------

``make top-final``:

============================== ============== ============== ============
session                        setup (ps)     hold (ps)      swaps
============================== ============== ============== ============
ECO at TT                      +116.3         -26.1          1
ECO at SS, before its swaps    -59.7 (TNS     -9.7           362
                               -999.5)
ECO at SS, after               -0.5           -19.1
final report, SS               -0.5           -19.1 (TNS
                                              -111.0)
final report, FF               +212.0         -35.5 (TNS
                                              -3,050.4)
============================== ============== ============== ============

The final reports read the flow's own extraction. The hold misses at FF are those of
global route, the L2 inputs into the L2 port and the fill router. The threshold swaps
that mend setup at SS also speed the hold buffers on the same inputs, so that hold at
SS fell from -9.7 to -19.1 ps.

The own checks on the routed top: ``make check-channels`` PASS (every channel and
spine at most 11.988 um); ``make check-slvt`` PASS (19.5% of 38,865 cells SLVT at the
top, 16.3% in the slice). ``make top-handoff`` wrote the top's LEF abstract and its
Liberty at SS, TT and FF, each in a session of its own (35, 28 and 30 s).

.. image:: falconet_tex_route.png

The routed top (``make top-final``, reports/route.png, 0.125 um a pixel scaled to 1,600
pixels): slices in light blue, the notch in purple, the hub's cells above slice 2 and
spine 1, the spines and channels between the slices, and the L2 pins on the south
edge.

Sign-off
--------

``signoff run signoff/falconet_tex.toml -j 12 --record`` on the layout of 6d14c36 (the
build's 6_final.odb and GDS), with the slice's whole run of this session beside it
(SIGNOFF PASS, layout of 3eee2ee, RTL of e9855ce, the same figures as before).

A first whole run (-j 8) was stopped at the DRC check, after these configuration
faults had shown: the crossing of the ring node's core-up state named a register
that the RTL calls ``armed`` (crossings failed: one unlisted crossing), and the
top's ``[power]`` gave the SRAMs' ``macro_mw``, but the SRAMs are no macros of the
top's layout, and each slice counts with its own run's power (power and ir stopped
with an error). Both were mended in the configuration; the checks it had reached
gave the same results as below.

The second run, whole:

============ ======= ===================================================================
check        result  figures
============ ======= ===================================================================
lock         pass
design       pass    14 items
bench        pass    15 items
coverage     pass
mutants      pass
gatesim      pass    22 items
size         pass
equiv        pass    final netlist against the synthesized one, scan_en = 0
rtl          fail    17 of 8,496 registers differ (trial_cube of the share adapter);
                     cube_step[0] has no partner: synthesis removed it as constant
structure    pass
crossings    pass    8 items
placement    pass
macros       pass
grid         pass
routing      open    1 M4 spacing violation at (444.07, 253.84) um
power        pass    each slice at the 39.23 mW of its own run
ir           fail    VDD 13.10% (91.7 mV at (623.7, 233.8) um, the middle channel
                     under the notch's edge), VSS 2.23% (15.6 mV at the L2 port),
                     against 1.8%
drc          fail    M9.W.5 (M9 at most 2 um wide): 218 markers, first at (434.11,
                     240.38) um, on the top's M9 bump straps; the deck ran on 801 of
                     the die's 4,002 windows
lvs          fail    6,408 n-wells reach no tap, first inside u_slice7 (a mirrored
                     copy) at (216.567, 270.846) um
corners      pass
parasitics   pass
slack        open    setup -60.6 ps at SS (397 endpoints); hold -23.1 ps at FF (112),
                     -10.0 ps at TT (14); pulse width -9.0 ps (2)
clocks       fail    clock slew 360.6 ps at two spine 3 flops; port skew up to 51.1 ps
                     against 47.2 ps (47 of 495 port registers at SS)
electrical   fail    slew over 0.32 ns at 147 pins at SS (worst 0.393 ns), 24 at TT,
                     14 at FF
sdc          pass
constrained  pass
exceptions   pass
levels       pass    the slice's whole run on the same GDS and RTL
goals        open    bench_pixels_per_cycle 0.7508 against 0.78
record       n/a     24 figures written to runs/signoff.csv
============ ======= ===================================================================

Verdict, after 3,281 s of DRC: ``SIGNOFF FAIL falconet_tex (not signed off): 20 passed;
failed: rtl, ir, drc, lvs, clocks, electrical; open: routing, slack, goals``. Power
340.8 mW (each slice at its own run's 39.23 mW), 29,567 synthesized cells of the
top's own, 395,696 um2 of die.

Readings of the failures:

- Setup at SS: the worst path is req_valid into the invalidation controller's
  in-flight count (-60.6 ps); the flow's own final report read -0.5 ps. Hold at FF:
  the configuration broadcast and the distributor's request data into the spines'
  first stages (-23.1 ps).
- The two flops at 360.6 ps of clock slew are spine 3's stage 0 down registers 115
  and 116. Placement keeps them at spine 0's foot, beside the shared fill stages, but
  the clock tree groups a spine's registers into columns by x alone, and spines 0 and
  3 lie on the same x, so they were hung with 18 of spine 3's fill registers on the
  leaf clkspine3_leaf0_0 at (147.4, 214.1) um, 190 um away. The pulse-width miss is
  at the same pins.
- The VDD drop sits along the whole middle channel east of the hub, under the
  notch's south edge, where the bumps stop; VSS there stays low, so that channel's
  VDD reaches its cells from afar. The picture is below.
- The n-wells without a tap: the five reported positions lie inside u_slice7, one of
  the four slices placed mirrored (MY); the slice's own run passes, and the cause
  was not found in this session.
- M9.W.5: the top's M9 straps under the bumps are wider than the deck's 2 um; the
  slice has no M9, so only the top breaks it.
- The share adapter's cube_step starts at 7 and grows by step_increase, which starts
  at 12 and grows by 6, so its bit 0 stays 1 once loaded and synthesis removed that
  register; the RTL comparison then cannot match trial_cube's next state.

.. image:: falconet_tex_ir.png

The top's IR map (``make ir-maps``, from this run's voltages).

Own checks on the routed top
----------------------------

- ``make scan-sim-top``: the routed top of 6d14c36 with the slice's netlist in each
  slice; all 36 chains (32 of the slices, 3 of the top on clk, 1 on ring_clk) return
  their patterns (SCAN SHIFT PASS, 96 s of simulation).
- ``make xprop`` on the RTL of e9855ce: pass.
- ``make flat-timing``: the first run could not run. Its first session (func at SS)
  found 5,972 drivers without parasitics against at most 10: 5,748 are the clock
  trees' dummy loads (clkload*/Y: 212 at the top and 692 in each slice), whose outputs
  drive no net, and 224 are slice cells such as the tie cell u_footprint/_15010__32
  and the unused output wire pix_req[43], whose nets have no load either. None of
  them has anything to time, so scripts/flat_timing.tcl now counts only drivers
  whose net reaches a load (another pin or an output port; a name that does not
  resolve to one pin still counts), and it fails if it cannot read as many names as
  the count it was given. Seen to fail on the bad input of ``layout-checks-bad`` (the
  top's placed SPEF cut to its first 1,000 nets, run by hand on the placed netlists
  of the last ``layout-checks-bad``): 29,276 unannotated drivers, 224 without a load,
  29,052 counted against 2,000, FAIL.
- ``make flat-timing`` again, on the same sign-off outputs: all 5,972 drivers have
  no load, and the sessions run and fail:

  ====== ====== ========== ============ ========== ========== ========= ============
  mode   corner setup (ps) setup TNS    hold (ps)  hold TNS   skew (ps) unannotated
  ====== ====== ========== ============ ========== ========== ========= ============
  func   SS     -122.8     -39,243.5    +3.1       0          249.2     0
  func   FF     +104.7     0            -23.1      -888.8     244.6     0
  func   TT     +28.9      0            -10.0      -49.9      247.0     0
  shift  SS     +3,967.9   0            +3.1       0          249.2     0
  shift  FF     +4,266.0   0            -23.1      -888.8     244.6     0
  shift  TT     +4,147.6   0            -10.0      -49.9      247.0     0
  ====== ====== ========== ============ ========== ========== ========= ============

  Clock arrivals at SS: the top's 8,107 flops from 871.4 to 1,120.6 ps (mean 944.9),
  the slices' 12,965 each from 906.8 to 1,041.2 ps (means 989.0 to 1,016.2). Shift at SS
  fails on skew alone. Shift at FF and TT were run in a later session on the same
  outputs (``make flat-timing FLAT_MODES=shift FLAT_CORNERS="FF TT"``) and fail on
  skew and on the same hold misses as func mode.

Not run
-------

The slack of the top after mending any of the above, a second whole run, the
rebuilt top with a mended clock tree.

Next
----

- Clock tree: group a spine's registers by place (x and y), so that spine 3's
  registers at spine 0's foot hang on spine 0's tree.
- The L2 inputs' setup and hold window: clock the south channel's registers at the
  mean arrival at both corners, so that the hold buffers at FF fit the setup budget
  at SS.
- The VDD feed of the middle channel under the notch.
- The n-well taps of the mirrored slices at the top.
- M9 straps of the top's grid at most 2 um wide (M9.W.5).
- The share adapter's cube_step[0] in the RTL comparison. A trial with the register
  listed under ``[[retimed]]`` (``--only rtl``, its own output folder, 160 s) could
  not decide: "nothing behind [[retimed]] changed in the random cycles"; why the
  random cycles leave the adapter still was not looked into. The entry was not kept; the
  mend belongs in the RTL (bit 0 of cube_step is always 1), a change after the
  freeze with this report as its reason.
- Flat timing: skew through the hierarchy (249.2 ps at SS) and setup (-122.8 ps).
- Global route overflow (122) in the hub's corner and at the L2 port.
