==========================
falconet-tex design review
==========================

The plan was reviewed against the requirements before design work started, and
fixed. A second review of the fixed plan added S1 to S6. Runs named ``+test=...``
are testbench runs, and ``l2_messages`` and ``slice_pipeline`` are the Murphi models
that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The tag stage wrote its tables after the next lookup. Pixel p0 misses block
       B at cycle t and gets line 3, p1 looks up B at t+1, misses again and gets
       line 4, and a later hit select on B is two-hot. A line hit at t could also
       be evicted by a miss at t+1 before its reference count rose.
     - serious
     - Tag, pending, ready and reference count are written at the end of the
       lookup cycle and seen by the next lookup. The victim is chosen a cycle ahead
       from registered state and is not the line hit or allocated in the current
       cycle.
     - ``slice_pipeline``, ``+test=review_cases`` (one missing block looked up in
       consecutive cycles, a hit followed by a miss with one free line)
   * - R2
     - Eight cycles per pixel was a count of MACs, not a schedule. Run one phase
       after another on 20 lanes, a pixel takes 4 + 4 + 2 = 10 cycles, and the top
       returns 0.8 results a cycle.
     - serious
     - Each lane computes a whole eight-term dot product, and a scheduler issues
       ready groups of several pixels to free lanes, so a pixel takes 160/LANES
       cycles (8, 8 and 4 lanes at 20).
     - ``+test=workload`` (``FIGURE pixels_per_cycle`` against the throughput goal)
   * - R3
     - A line miss on a tile that is still filling waited for a beat that had
       already passed, so the line never became ready and the in-order merge
       stopped the top. A tile slot with a queued block read could also be chosen
       as victim and refilled before the read, which then decoded another tile.
     - serious
     - An arrival bit per beat, compared with the beat on the fill bus in the same
       cycle. A count of queued reads per slot. Victims only among slots with all
       beats in and no queued read.
     - ``slice_pipeline``, ``+test=review_cases`` (miss on a beat that arrived the
       cycle before and in the same cycle), ``+test=random_l2`` (tile eviction
       under heavy fill traffic)
   * - R4
     - In adaptive mode a slice without requests in an epoch got share 0 and, with
       grants counted, never a token again. An epoch without requests divided 0 by
       0. The in-order merge then stalled all slices.
     - serious
     - Shares come from raised requests, each share has a floor, an epoch without
       requests keeps the previous shares, and a spare L2 slot goes to a pending
       slice without a token.
     - ``+test=adaptive`` (a slice idle for an epoch then missing, an epoch without
       requests), ``l2_messages``
   * - R5
     - One epoch bit in the L2 tag. Two core resets within one L2 round trip
       brought the epoch back, and a stale beat for slot 0 was written into the new
       tile of slot 0. The bit also had no workable reset and was unknown in
       four-state simulation.
     - serious
     - No epoch bit. An L2 tracker counts beats outstanding, keeps its count over a
       core reset alone and is cleared only when both resets are asserted
       together. After a core reset, beats are accepted and dropped while the
       count is above zero, and no L2 request is issued until it is zero.
     - ``l2_messages`` (core resets back to back), ``+test=resets_core`` (two
       minimum-length core resets with fills outstanding), the four-state Icarus
       run
   * - R6
     - Bank parity failed on a mip one texel wide or high (a 256x64 texture's mip 6
       is 4x1, so both y taps fall in one bank), and an LOD at or past the last mip
       asked for a mip that does not exist or put both taps on one mip parity.
     - serious
     - The mip pair is clamped to the last two mips with fraction 256, a one-mip
       texture uses one mip with zero weights on the other, and a replicate mux
       copies the texel of a one-texel axis to both taps.
     - ``+test=edges`` against the reference model
   * - R7
     - A port could accept a transfer in the cycle in which a reset was asserted,
       and the slices left reset after the top, so the first request after reset
       reached a slice still in reset and its credit was lost.
     - moderate
     - The top's logic behind the ports and ``req_ready`` are released after the
       slices, and the specification gives each reset's minimum length. The port
       side of the fix was replaced by the handshake rule of S1.
     - ``+test=port_reset_edges``, ``+test=resets_core``, ``+test=reset_sweep``
   * - R8
     - Above 20 lanes the ports, at one pixel a cycle, keep only 20/LANES of the
       lanes busy, so the power virus with all lanes busy could not happen.
     - moderate
     - LANES is chosen between 16 and 20, nearest 27,000 slice cells. The trial
       synthesis gave 16.
     - the trial synthesis record in the run records, ``+test=workload`` (lane
       occupancy from throughput)
   * - R9
     - A 24 um south trunk broke the 12 um limit on top channels, and one trunk of
       12 um cannot carry about 540 horizontal wires (437 tracks on M4 and M6).
     - serious
     - Two horizontal channels of at most 12 um. The south channel carries fills,
       L2 requests and configuration, and a middle channel across the full width
       carries requests, results, grants and scan.
     - the project's floorplan check in CI, global-route congestion of the top
   * - R10
     - Sign-off adds a macro's stated power to its Liberty power, and the kit's
       Liberty already charges about 2.85 mW per clock pin, so the macros would have
       counted about four times the specification's figures.
     - moderate
     - Build-time Liberty copies with the internal power removed, and macro power
       given as 2.5 and 1.6 mW.
     - the slice's sign-off power report, each macro at the specification's figure
   * - R11
     - A slice of 78 x 190 um at 54% left 3,321 um2 for 27,000 cells, while its
       flops alone need over 2,100 um2.
     - serious
     - The slice was re-derived at about 80 x 210 um (16,800 um2) and the die with
       it. The first synthesis settles both.
     - the project's utilization script on the placed slice, die area at RTL freeze
   * - R12
     - The IR split of 1.8% for the top and 0.6% for the slice was set without a
       run. Scaled from a measured case, the top may drop 1.6 to 2.4%.
     - moderate
     - Kept, because M8 and M9 carry no signals and can be widened, while each
       slice strap costs signal tracks. The first top IR run with the real bumps
       checks the split.
     - static IR in sign-off at both levels, the IR map in the hand-off
   * - R13
     - The cell ceilings of 28,000 and 54,000 are looser than the estimates.
     - moderate
     - Kept as a guard against a runaway synthesis. LANES sets the size, which is
       reported against the estimates.
     - the trial synthesis record in the run records, the README's table
   * - S1
     - A ready gated by the asynchronous reset miscounted L2 beats. With one beat
       offered and ``rst_n`` falling 300 ps before the edge, L2 still sampled ready
       high across its 500 ps and retired the beat, while the tracker saw ready low
       and did not count it. The count then never reached zero, and no L2 request
       was issued until both resets. Taking ready from before the gate gave the
       opposite miscount, and the ring ports had the same race.
     - serious
     - Each domain's reset is synchronized and registered once more before it
       reaches the ready and valid flops at the ports. A transfer can still
       complete at the edges before those flops clear, and it is counted on both
       sides, because the logic behind the ports is reset a cycle after them and
       released before them.
     - ``+test=port_reset_edges``, ``+test=resets_core``, ``+test=resets_both``,
       ``+test=reset_sweep``, ``l2_messages``
   * - S2
     - Spare L2 slots bypassed the token buckets. With slice 0 at half the L2 rate
       and the others at 1/14, tokens came at one per 8 cycles, but the request port
       could take one every cycle, so most slots were spare. Each slice soon had
       its 32 slots outstanding and got about 1/8 of the beats.
     - serious
     - Grants are paced at the L2 rate with a burst of two. A pending request takes
       a token as soon as its bucket holds one, and a paced slot is spare only when
       no pending slice holds a taken token.
     - ``+test=shares`` (measured shares with all slices backlogged),
       ``l2_messages``
   * - S3
     - Three pixel contexts could not sustain a pixel every 8 cycles at 20 lanes. A
       pixel spends 8 + 1 + 8 + 1 + 8 = 26 cycles in flight, so three contexts gave
       a pixel every 8.67 cycles, 0.92 results a cycle at the top. That still
       passed the 0.78 goal but left lanes idle 8% of the time in the power virus,
       so IR drop would have been signed off at too low a power.
     - serious
     - ``CONTEXTS`` is 4, sized from the time a pixel holds its context, with room
       for groups that wait for lanes. The testbench requires 160/``LANES`` cycles
       per pixel on hits.
     - ``+test=workload`` (its hits-only phase)
   * - S4
     - The macro Liberty is typical (0.70 V), and a 10% derate does not cover SS
       at 0.63 V and 100 C. A latent-bank read of 300 ps typical is timed at 330
       ps, but takes 420 ps if the macro slows by 40% as logic may there, so a
       path closed with 20 ps of slack fails by 70 ps. At FF the macro outputs can
       change earlier than the hold check assumes.
     - serious
     - Slow and fast copies of the macro Liberty, scaled by the largest slow and
       the smallest fast delay ratio measured on the kit's own cells, with the
       typical hold requirements kept where scaling would shrink them. The 10%
       derate and the 5% OCV apply on top, and SRAM figures stay estimates.
     - the flow's scaled macro views, checked by timing sign-off at both corners
   * - S5
     - The GPU chains 48 tops on the ring. A read with hop 0 is executed by the
       first top and its response leaves with hop 0. The second top, by the rule
       that a packet with hop 0 is executed, executes the response and can replace
       its data or return an error. A testbench with one top does not see it.
     - serious
     - A node executes only a request (read or write) with hop 0 and forwards
       other requests with the count lowered by one. Responses and unknown
       commands pass unchanged whatever their hop count.
     - ``+test=edges`` (a response with hop 0 passes unchanged, as the next top
       sees it)
   * - S6
     - Reusing a texture ID returned old texels. Texture 5 is sampled, software
       writes a new texture behind ID 5 and its descriptor, and samples the same
       coordinates. Lines and tile slots are tagged by ID, mip and position, so the
       lookups hit the old latents. Only a core reset, which discards all traffic,
       cleared them.
     - serious
     - The INVALIDATE register holds the request port, waits until the results
       and L2 have drained, clears every latent line and tile slot in all slices
       and reports completion in STATUS. Software issues it before it reuses an ID
       for new data.
     - ``+test=random_l2`` (the texture ID reuse check at its end)


Clocking of both levels
=======================

Both clock trees were rebuilt after the top's first sign-off. The slice now builds
its tree by structure, and the top pads every register group to one arrival (the
slice pins plus the slices' mean register latency) with a mix of LVT, SLVT and RVT
buffers chosen at SS and FF together. This review added C1 to C11. We read the
scripts and the records and timed these databases in func mode, one corner a session:

- the top's tree stage of this tree (``build/falconet_tex/4_cts.odb``) at SS, TT
  and FF, with the placement estimate,
- the slice's new tree stage (``build/falconet_slice/4_cts.odb``) at SS and FF, with
  the placement estimate,
- the routed top of 4452c79 with its SPEF at SS and FF, and with the placement
  estimate at FF,
- the routed slice of 3eee2ee with its SPEF at SS.

Figures on the new trees are therefore estimates. A port register may lie 47.2 ps
(5% of 943 ps) from the mean.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The top balances the median of each group, not its registers. The group
       medians meet within 26.7 ps at SS and 31.0 ps at FF, but the top's own
       registers span 904.4 to 1,044.6 ps at SS (140.2 ps), 691.6 to 804.9 ps at TT
       and 570.4 to 669.2 ps at FF. The earliest are entries of the distributor's
       gated order FIFO, which are all 66 registers more than 50 ps before the mean
       at SS, and the latest are the fill router's ``beat_data`` registers. The
       new slice's registers spread over another 29 to 37 ps, so the 100 ps through
       the hierarchy cannot be met.
     - serious
     - After the group padding, time every leaf net of the hub's and the south
       channel's builder trees and bring each leaf within 15 ps of its group's
       target, first by the flavour of its leaf buffer and then by delay buffers, as
       the slice's leaf balancing does. The order FIFO's gated leaves get a target of
       their own. ``cts_groups.txt`` then reports each group's earliest and latest
       register at SS, TT and FF, not only its median.
     - flat timing (``make flat-timing``) of the next routed build, skew at SS, TT
       and FF. Not run on this tree.
   * - C2
     - The fill router's 270 port registers (behind the L2 fill pins) belong to the
       south group, whose builder tree is balanced by its median only. They lie from
       -8.1 to +50.5 ps of the top's mean at SS, up to +42.2 ps at TT and +38.9 ps
       at FF, and 10 of the fill router's clock pins have 60.2 to 70.5 ps of slew at
       TT. The L2 port, which has a group of its own, stays within 10.4 ps of the
       mean. The routed top of 4452c79 failed the same rule at 55.0 ps.
     - serious
     - Give the registers behind the fill pins a group of their own, rooted beside
       the L2 port's, with its leaves balanced as in C1.
     - sign-off's clocks item (port skew and clock slew) at every corner. Not run
       on this tree.
   * - C3
     - Spine 3's hub-side column hangs on the trunk's centre net. That net
       (``clktrunk_up_3``, one BUFx16f at (438.1, 227.9) um) drives six loads, one
       of them the column's first padding buffer about 310 um away at (298.6, 398.8)
       um. That buffer's input sees 408.1 ps of slew at TT, above Liberty's 320 ps,
       and
       ``clktrunk_west_1``, which feeds spines 0 and 3, the ring node and pairs 0 and
       3, sees 239.7 ps and takes 93 to 104 ps at FF against about 35 ps for the next
       trunk stage. The routed top of 4452c79 had the same net, with 267.0 and 203.4
       ps at FF on its SPEF, and there the groups behind ``clktrunk_west_1`` moved
       most from the estimate to the SPEF (C6). Every group below the centre, and
       the west half most, rests on one long wire.
     - serious
     - Take the column off the centre net. A path of its own from the centre, built
       with ``clock_path`` west along the middle channel and up the hub's west edge
       at the trunk's step of 110 um, replaces ``side_net``. The centre net then
       drives only buffers within one step, and the tree report lists the worst slew
       of every clock-tree pin at SS, TT and FF.
     - sign-off's electrical item (Liberty transition) and the tree report of the
       next tree stage. Not run.
   * - C4
     - The reset controller lies in the south channel and in spine 1's channel, and
       its registers are still grouped by name. The rule that moves them to the hub
       tree takes every one above the bottom slice row's lower edge. Five
       ``core_delay`` registers at x = 433.3 um, y = 34.8 to 58.6 um, now end a hub
       branch about 190 um long and arrive at up to 1,043.8 ps at SS, about 50 ps
       after the mean, because ``top_clock_group`` counts them in the south group
       while the hub's padding moves them. The synchronizer ``u_ring_in_core`` at
       (294.7, 10.8) um hangs on a south leaf 82 um away (96.4 ps of slew at SS and
       80.4 ps at TT), and ``u_ring_sync`` on a ``ring_clk`` repair buffer 100 um
       away (94.3 ps at TT).
     - serious
     - Keep the reset controller's registers in the south channel beside the fill
       router with a placement region of their own in ``flow/top/place.tcl``. A
       register that still lies more than 40 um from its group's root gets a column
       rooted at the nearest trunk node, as ``spine_tree`` gives spine registers. A
       register's group is taken from the root it hangs on, not from its name.
     - sign-off's clocks item (clock slew at TT) and flat timing skew on the next
       routed top. Not run.
   * - C5
     - The ring clock's leaf buffer ``clkbuf_4_15__f_ring_clk`` stands at (7, 151)
       um in the west strip, about 115 um from its 18 ring-node registers at x = 44
       to 53 um, y = 223 to 230 um. These and the other ring-node registers on
       ``ring_clk`` (85 clock pins) see about 206 ps of slew at TT against 60 ps.
       The tree report covers ``clk`` only, so the stage does not flag it. On the
       routed top of 4452c79 the same registers had 15 ps at FF.
     - serious
     - Find whether the tree builder or the stage's legalization off the slices put
       the buffer there, place the ring clock's leaf buffers beside their registers
       and keep them FIRM through each legalization, and add ``ring_clk`` to
       ``cts_groups.txt``.
     - sign-off's clocks item on the next routed top. Not run.
   * - C6
     - The padding is chosen on the placement estimate and never checked again.
       ASAP7 has one RC set, so a wire keeps its delay at every corner while the
       padding cells scale, and a change of wire delay after routing moves a group
       by about the same time at SS and FF, which a flavour mix chosen beforehand
       cannot absorb. We timed the routed top of 4452c79 at FF once with the
       placement estimate and once with its SPEF. The group medians moved by -10.3 ps
       (fill router), +2.1 ps (hub), +31.2 ps (ring node) and +51.5 ps (spine 0), and
       the slice pins by +36.0 ps, so the groups moved by up to 62 ps against each
       other. The slice's mean went from 544.6 ps at its global-route estimate
       to 449.6 ps once routed, extracted and its clock drivers swapped by the ECO.
     - serious
     - Balance again on the extracted SPEF. Before its setup swaps, ``flow/top/eco.tcl``
       times every group and port register at SS and FF and swaps the flavour of
       padding buffers until each group meets both targets. A flavour swap needs no
       new routing. A repeat of the stage's balance at global route, on its
       parasitics, narrows what the ECO has to do.
     - flat timing and sign-off's clocks item after that ECO. Not run.
   * - C7
     - The slice's views and latency files are written with no driving cell on
       ``clk``, so the mean that the top balances to (449.6 ps at SS) holds for a
       step edge at the pin. On the routed slice of 3eee2ee the mean is 455.7, 460.2
       and 464.4 ps with 20, 40 and 60 ps of transition at ``clk``. The routed top of
       4452c79 gives its slice pins about 36 ps at SS, and the previous flat run put
       each slice's flops 456.0 to 456.3 ps after its pin's arrival in the top's own
       timing, 6.6 ps more than the view. The top's sign-off reads the view, so it
       times hold into the slices and setup out of them optimistically by that much.
       The run record's figure of about 502 ps after the pin is not borne out by
       these numbers. The new slice's tree stage behaves alike at the placement
       estimate, with a mean of 322.0, 327.8 and 333.6 ps at SS for 0, 20 and 40 ps
       at ``clk``.
     - moderate
     - Write the latency files and the views with ``clk`` driven at the slew that
       the top gives its slice pins at that corner (``set_input_transition`` from the
       top's tree report). Flat timing prints, for each slice, the mean register
       arrival minus the arrival at its ``clk`` pin beside the view's mean, and fails
       when the two differ by more than 10 ps.
     - flat timing on the next routed build of both levels. Not run.
   * - C8
     - The target puts the top's registers about 994 ps after the ``clk`` pin at SS
       and 630 ps at FF, and most of that is not shared. A register path between two
       groups gets credit only for the trunk up to the centre (17.7 ps of
       reconvergence credit at FF between the distributor and spine 1), while each
       group has up to 26 BUFx4 of padding below it (233 in all, 130 of them SLVT).
       A port path gets no credit at all, since its reference register shares no
       credited path with the port register. At FF the hold from ``l2_fill_data[42]``
       counts from the reference register's early arrival (591.7 ps) to
       ``u_fill_router/beat_data[42]`` late (709.0 ps) and misses by 6.5 ps after
       nine hold buffers. By the 5% derates every input port needs about 63 ps of
       hold delay at FF and 99 ps at SS within its setup budget. The 15 ps offset
       that the L2 port gets for ``l2_req_ready`` applies at FF only, while hold is
       also checked at SS and TT. At SS that input's hold counts from 931.7 ps
       (reference, early) to 1,057.4 ps (``u_l2_port/main_data[12]``, late) and misses
       by 7.1 ps with no hold buffer on the path, and at TT by 7.4 ps.
     - serious
     - Lower the target first. The top must be rebuilt on the new slice's views
       before its timing is judged, since this tree used the old slice's 449.6 and
       270.2 ps, while the new slice's tree stage gives 322.0 and 196.4 ps at SS and
       FF (placement estimate). Then give the L2 port an offset at SS as well, derived
       like the one at FF (its outputs keep 120.5 ps of hold at SS), and derive in the
       specification's timing budgets the hold delay that port inputs and paths
       between groups need at SS and FF.
     - sign-off's slack item (hold at SS, TT and FF) on the next routed top. Not
       run.
   * - C9
     - The slice's hand-off views in ``build/falconet_slice/handoff`` predate the
       rewrite of the ``clk`` pin's clock-tree paths in ``flow/views.tcl`` and still
       give 358.2 and 485.6 ps at SS, the extremes over every sink. A test write of
       the same slice gives the registers' 367.6 and 474.9 ps. Once rewritten, the
       values are register midpoints for a step edge, without SRAM or clock-gate
       pins, and the top's view covers only the top's own registers, while the
       slices hold 103,720 of the 111,827 ``clk`` flops of the last flat run.
       ``doc/integration.rst`` says none of this to an integrator who balances the
       cluster's tree against the top's Liberty.
     - moderate
     - Write the hand-off again with the current ``flow/views.tcl``. State in
       ``doc/integration.rst`` what the clock-tree paths and the latency files hold,
       and give beside them the slices' register arrivals from flat timing.
     - ``make handoff`` with its view comparison, and a reading of the integration
       notes. Not run on the rewritten views.
   * - C10
     - The specification's Clocking section does not describe what is built. It
       says the Liberty's clock-tree paths are the extremes over every sink, which
       ``flow/views.tcl`` now replaces by the registers' extremes. It says the slice's
       mean fell from 544.6 to 332.0 ps and that the top copies this, but 544.6 ps
       is a global-route estimate of the old slice, the top used the extracted 449.6
       ps, and 332.0 ps is again an estimate. It says every ``clk`` flop of both
       levels stays within the skew budget, while the balance meets group medians
       (C1). It does not say that reset-controller registers join the hub's tree,
       that TT and ``ring_clk`` are not balanced, or what the latency costs in OCV
       (C8).
     - moderate
     - Rewrite the section from the scripts as they stand, mark estimates as such,
       give register extremes per corner rather than group medians, and derive the
       OCV margins in the timing budgets.
     - a reading of the specification against ``flow/top/clock_trunk.tcl`` and
       ``flow/views.tcl``. No run covers it.
   * - C11
     - ``scripts/flat_timing.tcl`` counts flops without a ``clk`` arrival but does
       not fail on them. If the kit's clock-gate condition changed and the Liberty
       mend stopped matching, every gated flop would drop out of the shift-mode skew
       and the check would still pass. Its port budgets also count from the register
       nearest the mean of all flops, which the slices' flops dominate. In the last
       flat run at FF the worst hold (-27.8 ps at ``l2_req_addr[14]``) counted from
       ``u_slice4/u_pixel_queue/entry[6].data[91]``, while the top's own timing of
       that layout gives the same output +14.1 ps against its own reference.
     - moderate
     - Fail when any ``clk`` flop has no arrival. Let the flat run take the port
       budgets' reference register from the top's own registers, the one that
       sign-off picks, through a variable that the constraints read in place of
       ``at_mean_arrival``. Flat timing then judges the ports as sign-off does and
       adds the paths through the boundary.
     - flat timing, once with a library that lacks the mend, which must fail. Not
       run.

We found no fault in the following. The L2 port's registers stay within 10.4 ps of
the mean at SS, TT and FF, and TT shows no fault at the estimate that SS or FF does
not show. The top's tree stage runs again when the slice's latency files change,
because they are inputs of its stage hash. The previous flat run gave equal arrivals
in shift and func mode with no flop unclocked, so the clock gates pass the clock
with ``scan_en`` high. The slice's SRAM clock pins lie inside its registers' band at
SS, TT and FF in the tree's run report (global-route estimate). The top's view
leaves the notch free, and the routed top of 4452c79 has no cell or power shape
there.

Nothing of today's trees has been routed, extracted, timed flat or signed off, and
the new slice has no views yet. We did not time the slice's new tree in shift mode,
nor the power and IR drop of the 233 padding buffers.

What was done with these findings. C1 got a leaf balance inside every group of the
hub, the south channel, the L2 port, the ring node and the spines, with registers on
branch nets padded at their own clock pins (891c64d). On the tree stage of 891c64d,
with the new slice's views, the top's own registers span 51.6 ps at SS and 31.6 ps at
FF at the placement estimate. C3 got a buffered path of its own (891c64d). C4 was met
in part: a reset-controller register that stands in a spine's channel joins that
spine's tree, and one in the middle channel the hub's, each grouped by where it hangs,
but the synchronizers in the south channel were not moved. C8 was met in part: the
top was rebuilt on the routed slice's views (296.7 ps at SS), with no offset for the
L2 port at SS. C9: the slice's hand-off was written again from its new layout. C10:
the specification's Clocking section was rewritten for both trees. C2, C5, C6, C7 and
C11 are open. None of the covering runs has run on a routed top yet.

Later, C6 got a balance on the routed parasitics (``flow/top/patch_clock.tcl``, run in
the top's patch stage before its repairs): each group's padding buffers change flavour
until the group medians meet one target at SS and one at FF on the extracted SPEF.
Tried on the routed top of 4452c79 it took the groups from 175.8 to 111.7 ps of spread
at SS and from 153.2 to 121.4 ps at FF with 155 swaps, the most that padding chosen
on that layout's estimate allows (record "Routed patch stage, clock groups on the
routed parasitics, ring node trial"). C11 is done.
``scripts/flat_timing.tcl`` fails when a ``clk`` flop has no clock arrival (seen failing
with the kit's clock gate left unmended, 87,665 flops in shift mode). The top's
constraints take the port budgets' reference registers from ``port_reference_pins``
when it is set, and the flat run sets it from the constraints that the top's sign-off
wrote for the same mode and corner, failing when they are missing. On the sign-off
outputs of the top of 4452c79 and the slice of 0978f41, flat timing in func mode at SS
now counts from the top's ``u_distributor/request_data[80]`` and reads setup -3.4 ps,
the top's own sign-off figure (those two layouts do not belong together, since that
top was balanced for the old slice, so their hold and skew say nothing).

C2 and C5 were then met at the tree stage (e8c9b3a, record "Fill port group, ring clock
leaves and the L2 port's overflow"). The fill port's registers form a group of their
own beside the L2 port's, 15 ps ahead at FF like it, and lie -10.3 to +12.9 ps from the
mean at global route over SS, TT and FF. The ring clock's leaf buffers, which the
builder had left on its H-tree's branch points, now stand at their registers and are
held FIRM. At global route the ring clock's worst clock-pin slew at TT went from 75.7
ps (48 pins over 60 ps) to 18.8 ps.
Both were measured on the placement of 6344ab2 at global route. Their covering runs,
sign-off's clocks item on a routed top, have not run.
