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
