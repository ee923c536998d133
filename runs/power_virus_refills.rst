Power virus: refills at the full L2 rate
========================================

The workload's steady window gave 0.964 L2 beats a cycle and 0.1205 writes a 256x64
macro a cycle, against 1.0 and 0.125 at full rate (record "Clock trees rebuilt,
throughput met, slice signed off again"). The requirements ask for refills back to
back at the full L2 rate. This record finds where the missing 3.7% of the pacer's
slots went, and changes the workload. The RTL is unchanged.

Measurement
-----------

The bench may not look inside the design, so it now keeps the arbiter's pacer as a
ledger at the L2 request port (c2984e9). With ``l2_req_ready`` high, a grant reaches
``l2_req_valid`` exactly 9 cycles later, so the ledger runs 9 cycles behind the pacer
and sees the same slots. For every slot that the pacer drops at its cap, and every
cycle in which it holds a slot without a grant, the bench prints the first reason that
applies: a grant in the earning cycle at the cap, the cycle after a grant, the tracker
draining, the request port full, a tile owed by a slice whose 32 slots all wait for
beats, any other owed tile (a pixel in flight uses a tile that its slice holds in no
slot), and no tile owed at all. The bench also fails on an L2 request that finds no
slot in its ledger. A scratch copy of the bench that read the arbiter's own
``pace_credit``, ``tick``, ``updating`` and ``found`` over the same window agreed: 958
slots and 35 dropped (10 with a grant at the cap, 25 with no slice pending). It counted
1,133 cycles with a slot held, no slice pending and no grant in the cycle before, where
the ledger counts 1,132.

From ``make sim``, ``+test=workload +seed=1``, RTL of 01bfe94::

   FIGURE l2_pacer_slots 958
   FIGURE l2_slots_lost_grant_at_cap 10
   FIGURE l2_slots_lost_slots_filling 0
   FIGURE l2_slots_lost_tile_owed 25
   FIGURE l2_slots_lost_no_tile_owed 0
   FIGURE l2_slot_cycles_after_grant 922
   FIGURE l2_slot_cycles_port_full 0
   FIGURE l2_slot_cycles_tile_owed 1132

No slot was lost to the request queue, the tracker or the rule against a grant in the
cycle after a grant, and no slice ran out of tile slots. The probe also found the miss
FIFOs of the slices never full, and a free MAC context waiting on a line that was not
ready in only 30 of the window's 61,288 slice cycles. Each raised request waited 14.9
cycles on average for its grant.

Cause
-----

The slices raised 922 tile requests in 7,661 cycles because the pixels they worked on
needed no more. The walk was set to ask exactly one tile every eight cycles when the
lanes run at their full 0.8 pixels a cycle, but in this workload they run at 97.9%
(0.7832 pixels a cycle), so the slices asked for about 2% less than L2 delivers. Every
dropped slot found a tile owed only to pixels that the slice had not yet reached, and
the slices' pixel queues held 15.0 of 16 pixels on average. The pacer then reached its
cap of two and dropped the next slot. The grants at the cap are the same shortage seen
a cycle late. A scratch build that spent the slot in the grant cycle instead of the
next gave 0.9565 beats a cycle, no better.

The lanes' shortfall has a cause of its own. Of the 5,551 idle quad cycles in the
window, 3,059 had a layer-2 group ready and no room in the output queue, because the
slice's 8-entry result FIFO was full while the in-order merge waited for another slice.

Fix
---

The walk now asks one tile every eight cycles when the top returns pixels at the
throughput goal, 2.5% below the lanes' full rate (``1 - VIRUS_TOLERANCE``), which is
2.6% more than before (df54e43). L2 is then the bottleneck whenever the lanes run
faster than the goal. All 11 bench runs pass under ``make sim``, and
``signoff run signoff/falconet_tex.toml --only design,bench`` passes with
``bench_pixels_per_cycle`` at 0.7807. ``make check-model`` passes, and so does the same
comparison on the workload's 12,000 pixels. On the top's configuration, sign-off's
mutants check catches 28 of 30 (93.3%) and 19 of 20 in control logic (95%), the
survivors being those already argued in the specification, and coverage reaches
99.85% of lines and 99.64% of branches.

=============================== ========== ========== ==========================
figure (seed 1)                 before     after      full rate
=============================== ========== ========== ==========================
L2 beats a cycle                0.9640     0.9947     1.0
256x64 writes a macro a cycle   0.1205     0.1243     0.125
pacer slots dropped             35 of 958  5 of 961
lane occupancy                  97.90%     97.59%     100%
``bench_pixels_per_cycle``      0.7832     0.7807     goal at least 0.78
64x64 reads a macro a cycle     0.0979     0.0976     0.1
hits alone, cycles a pixel      10.016     10.016     10
=============================== ========== ========== ==========================

The margin on the pixel goal is now 0.0007. Five more seeds of the new workload gave
0.7808 to 0.7835 pixels a cycle and 0.9883 to 0.9958 L2 beats a cycle.

A scratch build with a 16-entry result FIFO in each slice, and the top's count of
announced results widened to match, gave 0.7860 to 0.7924 pixels a cycle and 0.9979 to
1.0000 L2 beats a cycle on seeds 1 to 6 of the new workload. That change touches the
slice and the top, so the slice would need a new layout and sign-off. It is not made.

Not done or not checked
-----------------------

- Sign-off's power and IR figures of both levels were taken over the old workload. The
  new one writes 3.2% more 256x64 words, so both must be run again.
- Gate-level simulation and the slice's own sign-off configuration were not run on
  the new bench.
- The ledger holds only while ``l2_req_ready`` stays high, which is true of the
  workload alone.
