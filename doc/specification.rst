==========================
falconet-tex specification
==========================

falconet-tex decodes block-compressed neural textures in the texture unit of one
shader cluster. A sample request carries a texture ID, normalized coordinates u and
v, and a level of detail (LOD). The top, ``falconet_tex``, looks the texture up in
its descriptor table and passes the request to one of eight identical slices
(``falconet_slice``). The slice finds the 2x2 texel footprint on two adjacent mips,
makes sure the decoded latents of those eight texels are in its latent cache,
filters them trilinearly on an INT8 MAC array and feeds the eight filtered latents
through an 8-8-4 perceptron on the same array. Four FP16 channels come back for
each request, in request order.

Compressed data comes from L2 in tiles of 4x4 blocks, each tile as eight 256-bit
beats. The slices share the L2 bandwidth through per-slice token buckets in the top,
after the bandwidth-partitioning scheme of "Joint Exploration of Hardware
Prefetching and Bandwidth Partitioning in Chip Multiprocessors". Weights, shares and
texture descriptors are written over a register ring with a separate clock.
The GPU has 48 of these tops, one per shader cluster.

The block is built in ASAP7 for 1.06 GHz and signed off at SS (0.63 V, 100 C) with
5% OCV, hold also at FF. Its ports, registers and the cycle-level protocols are in
the falconet-tex interface specification, which belongs with this document.


Levels and units
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (trial synthesis)
     - Cell ceiling
   * - Top
     - ``falconet_tex``
     - 1
     - 15,653
     - 28,000
   * - Partition
     - ``falconet_slice``
     - ``u_slice0`` to ``u_slice7``
     - 73,650 at 16 lanes
     - 54,000

The cell counts are measured, and the trial synthesis record in the run records
gives them by unit. The whole block comes to about 600,000 cells and 96 SRAM
macros. Each slice holds four ``fakeram_256x64`` macros for compressed blocks and
eight ``fakeregfile_64x64`` macros for decoded latents. The ceilings were set at
twice the first estimates to guard against a runaway synthesis. The slice is above
its ceiling, but within the 1.5 times the ceiling that the sign-off size check
allows.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 16 (16 to 20 accepted)
     - MAC lanes per slice
   * - ``CONTEXTS``
     - 4
     - pixel contexts in the MAC array
   * - ``SLICES``
     - 8
     - slices
   * - ``SPINE_STAGES``
     - 2
     - register stages between the top's hub logic and a slice pin, in each
       direction

``LANES`` sets the size of the design. We choose it between 16 and 20 so that the
slice comes nearest the estimate of 27,000 cells. More than 20 lanes would not
help, because the ports take one pixel a cycle and could then keep only
20/``LANES`` of the lanes busy, while the power-virus workload needs every lane
busy. The trial synthesis gave 76,406 slice cells at 20 lanes, so both lane counts
are far above the estimate and 16 is the nearer. We corrected the estimate to the
measured figure, and the design is neither padded nor cut to meet it.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Logic
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - the slices and the top, except the ring side of the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ring ports and the ring side of the ring node

The two modes are ``func`` and ``shift``. The slices see only ``clk``, and all
crossings between the two clocks are in the top's ring node.

Reset structure
---------------

Each domain has an active-low reset input, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``. A reset is asserted asynchronously and released synchronously by a
``reset_sync`` wrapper of three flops with asynchronous clear. ASAP7 has no scan
flop with an asynchronous reset, so these are the only flops with one, and all
other flops are reset synchronously. When ``test_mode`` is high the synchronized
resets stay released, so scan shift is not disturbed. Functional tests keep
``test_mode`` low.

From its synchronized reset each domain makes a port reset, which clears the ready
and valid flops at the ports, and a late reset, which clears the logic behind the
ports one cycle later. ``reset_ctrl`` makes both from one delay chain per domain.

Port handshake rule
~~~~~~~~~~~~~~~~~~~

Every ready and valid that the block drives at a top port comes straight from a
flop. The synchronized reset of each domain is registered once more before it
reaches these flops. Call E1 the first clock edge after the reset input falls. A
port can then complete a transfer at E1 and at E2, and every such transfer is
counted on both sides (by the L2 tracker, the credits and the ring). The
handshake flops are cleared at E2, so from E3 on every ready and valid that the
block drives is low until the release sequence below has ended. The logic behind
the ports is reset at E3, one cycle after the handshake flops, so a transfer at E1
or E2 is captured and counted before it clears. A request taken at E1 or E2 is
then lost with the other requests in flight, as in any core reset.

For example, take an L2 beat offered with ``l2_fill_ready`` high, and ``rst_n``
falling 300 ps before a ``clk`` edge. L2 retires the beat at that edge (E1) and
may retire another at E2. The fill port register captures both, and the L2
tracker, which a core reset does not clear, counts both. ``l2_fill_ready`` is cleared at E2
and stays low until release, so L2 retires nothing at E3.

Note that the synchronizer output falls asynchronously. If the handshake flops and
the flop that starts the late reset both sampled it, a reset close to an edge could
reach them in different cycles, and the late reset could clear a transfer that the
outside saw complete. To avoid this, every reset of a domain is taken from the
first flop of its delay chain, which alone samples the synchronizer.

Slice reset and release order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice has only a synchronous active-low ``rst_n``, which the top drives from the
first flop of its core delay chain through the ``SPINE_STAGES`` stages of the
spine. The slice registers ``rst_n`` at its pin like its other inputs. On
assertion the slice pins see the reset after E3 and the slice logic is cleared at
E5.

The release is timed from edge S, at which the synchronized core reset rises. That
is the third ``clk`` edge after ``rst_n`` rises, or the fourth when the first
synchronizer flop resolves late.

.. list-table::
   :header-rows: 1

   * - Edge
     - Core domain at ``SPINE_STAGES`` = 2
   * - S
     - the synchronized core reset rises
   * - S + 1
     - the first flop of the delay chain rises and starts the slice reset down the
       spines
   * - S + 3
     - the slice ``rst_n`` pins are high, ``SPINE_STAGES`` + 1 registers after
       the synchronizer
   * - S + 4
     - the slice pin registers and the top's late reset rise, so the slice logic
       and the top's logic behind the ports (intake, distributor, result merge,
       L2 arbiter, fill router, configuration registers, invalidation and the clk
       side of the ring node) run from S + 5
   * - S + 5
     - the port reset rises
   * - S + 6
     - the first edge at which ``req_ready`` and ``l2_fill_ready`` can rise

The top's logic behind the ports therefore leaves reset a cycle after the slice
pins have seen ``rst_n`` high, and no request can reach a slice that is still in
reset. The ring domain follows the same pattern without the spines. Its logic runs
from R + 3, where R is the edge at which the synchronized ring reset rises, and
``ring_in_ready`` can rise at R + 4.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - All ``clk`` flops of the top and the slices except the L2 tracker and the
       synchronizers of the ring crossing.
       Requests and results in flight are lost. Latent lines and tile slots become
       invalid, and an invalidation in progress is dropped. Token buckets, epoch
       counts and every configuration register (descriptors, shares, control,
       weights) return to their reset values.
     - The L2 tracker and its count, and the whole ring domain. The ring keeps
       forwarding packets, and answers requests to this node with an error
       response while the core is in reset.
   * - ``ring_rst_n`` alone
     - The ring ports, the packet path and the ring side of the crossing apart from
       its synchronizers. Packets held in the node are lost.
     - All ``clk`` flops, configuration included. An access that the clk side has
       already seen completes there, and its response is not sent.
   * - Both together
     - All of the above, and the L2 tracker.
     - Nothing. L2 must be idle whenever both resets are asserted together,
       because a beat arriving after the tracker is cleared would be taken for a
       new one.

After a core reset alone, a beat that arrives while the tracker count is above
zero belongs to a request made before the reset. It is accepted and dropped, and no
new L2 request is issued until the count is zero.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 8 ``ring_clk`` cycles. When both are asserted together they must be low
together for at least 8 ``ring_clk`` cycles. Inside the block the tracker clear
needs both synchronized resets low together for 16 consecutive ``clk`` cycles. Each
of them rises three ``clk`` edges after its pin, so two resets that are never low
together at the pins overlap inside for up to three cycles and leave the tracker
alone. Resets may be asserted at any time and in any order.

For the core reset the binding need is the ring node. Its ring side learns of a
core reset only through a two-flop ``ring_clk`` synchronizer on a flag of the clk
side that the late reset clears, and it must learn of each one, because the clk
side ignores a request that is already high when it leaves reset (see Ring node,
below). A level is caught by such a synchronizer only if it
lasts longer than a ``ring_clk`` period plus the flop's setup and hold window. The
level that the ring side watches starts with ``rst_n`` and ends after the release
sequence, but we size ``rst_n`` so that it alone is long enough.

.. list-table::
   :header-rows: 1

   * - Core reset needs
     - ``clk`` cycles
   * - handshake flops cleared at E2, logic behind them at E3
     - 3
   * - the slice logic is cleared at E5, and its cleared outputs reach the hub
       through the up spine two edges later
     - 7
   * - the ring side must see the reset, 10 ns / 0.943 ns = 10.6
     - 11
   * - minimum used, 15.1 ns or 1.5 ``ring_clk`` periods
     - 16

The 5 ns above the ring period covers the untimed routes of the reset net to the
two synchronizers.

.. list-table::
   :header-rows: 1

   * - Ring reset needs
     - ``ring_clk`` cycles
   * - handshake flops cleared at the second edge, logic behind them at the third
     - 3
   * - the request flop of the crossing clears at the third edge, and the clk side
       drops its acknowledge within five ``clk`` cycles, before the fourth edge, so
       the first access after the reset finds the crossing idle
     - 4
   * - the clk domain sees the ring reset through a three-flop synchronizer, under
       3 ns, for the tracker clear
     - 1
   * - minimum used
     - 8

Held together for 8 ``ring_clk`` cycles (80 ns), the two resets cover both tables,
and the clk domain sees them overlap for more than 80 ``clk`` cycles, well above
the 16 that the tracker clear needs.


Data formats and arithmetic
===========================

This section is bit exact. The reference model and the RTL must agree on all
of it. Bit ranges are written MSB first.

Request and descriptor
----------------------

A request (``req_data[95:0]``) is ``{tex_id[15:0], lod[15:0], v[31:0], u[31:0]}``.
The coordinates u and v are unsigned 0.32 fractions of the texture size. LOD is
unsigned 8.8, with ``L = lod[15:8]`` and ``f = lod[7:0]``.

A descriptor holds ``valid``, ``mips[3:0]``, ``log2_h[3:0]``, ``log2_w[3:0]`` and
``tex_id[15:0]``. Supported values are 1 to 13 mips (0 is treated as 1) and sizes of
2^0 to 2^12 texels. The request's ID is compared with all valid entries at once. A
request whose ID matches no valid entry is a null request. Its result is zero, it
keeps its place in the result order, and it sets the sticky ``unknown_id`` status
bit.

The top passes a known request to a slice as 108 bits,
``{tex_id[15:0], mips[3:0], log2_h[3:0], log2_w[3:0], lod[15:0], v[31:0], u[31:0]}``,
so ``u`` is at [31:0] and ``tex_id`` at [107:92].

Footprint
---------

::

   M = max(mips, 1)

   M == 1          : m0 = 0,     frac = 0     (taps 4..7 absent)
   L >= M - 1      : m0 = M - 2, frac = 256
   otherwise       : m0 = L,     frac = f
   m1 = m0 + 1

   for mip m:
     lw = max(log2_w - m, 0)     lh = max(log2_h - m, 0)     W = 1 << lw   H = 1 << lh
     xs = u >> (24 - lw)         (texel position with 8 fraction bits)
     xf = xs - 128               (signed)
     x0 = (xf >>> 8) & (W - 1)   fx = xf & 255    x1 = (x0 + 1) & (W - 1)
     y0, fy, y1 likewise from v, lh and H

   tap t = 4s + 2dy + dx        (s, dy, dx in 0..1) reads texel (x_dx, y_dy) of mip m_s
   ax0 = 256 - fx   ax1 = fx    ay0 = 256 - fy   ay1 = fy   az0 = 256 - frac   az1 = frac
   w_t = min(255, (ax_dx * ay_dy * az_s) >> 16)

Coordinates wrap (repeat addressing). An absent tap reads nothing and has weight 0
and data 0.

A texel (x, y) of mip m lies in block (bx, by) = (x >> 2, y >> 2) and in the tile
whose 36-bit address, which is also the L2 address, is
``{tex_id[15:0], m[3:0], (by >> 2)[7:0], (bx >> 2)[7:0]}``. Within the tile the
block is ``block_in_tile = {by[1:0], bx[1:0]}``, and within the block the texel is
``texel_in_block = {y[1:0], x[1:0]}``. The 40-bit block tag is
``{tile address, block_in_tile}``, so the mip's low bit is tag bit 20.

The block list of a pixel holds the distinct block tags of its present taps, in tap
order by first appearance, and has one to eight entries.

A tap is read from latent bank ``{m_s[0], y[0], x[0]}``. A block of a mip with low
bit p lives in a line ``{p, index[3:0]}``, and its texel (x, y) is at bank word
``{line[3:0], y[1], x[1]}``. A 2x2 footprint on one mip covers all four texel
parities and the second mip has the other mip parity, so the eight taps of a pixel
come from eight different banks. On a mip one texel wide or high, the two taps of
that axis are the same texel. It is read once and a replicate mux copies it to both
taps.

Two examples for texture 5, 256x64 texels with nine mips, at u = 0x40000000 and
v = 0x80000000:

.. list-table::
   :header-rows: 1

   * - LOD
     - m0, frac
     - Taps
     - Blocks
   * - 0x0180
     - 1, 128
     - mip 1 texels x 31 and 32, y 15 and 16, mip 2 texels x 15 and 16, y 7 and 8,
       all weights 32
     - eight, from 0x510001f to 0x5200018, one per tap
   * - 0x0900
     - 7, 256
     - mip 7 is 2x1, so its y taps repeat texels (0, 0) and (1, 0) with weight 0.
       Mip 8 is 1x1 and all four taps read texel (0, 0), with weights 64, 192, 0
       and 0.
     - two, 0x5700000 and 0x5800000

The second example is clamped to the last two mips, because L = 9 is past the last
mip (8).

Tiles, blocks and beats
-----------------------

A tile is 16 blocks of 128 bits (256 bytes, 16x16 texels). It comes as eight beats
of 256 bits, and beat b holds block 2b in bits [127:0] and block 2b + 1 in bits
[255:128].

A block holds two endpoints and a weight per texel:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - endpoint 0, latent c at [4c+3:4c]
   * - [63:32]
     - endpoint 1, latent c at [32+4c+3:32+4c]
   * - [127:64]
     - weight of texel i = ``texel_in_block`` at [64+4i+3:64+4i]

Decompression
-------------

For each latent c of texel i, with endpoint nibbles q0, q1 and weight w::

   E0 = q0 * 17      E1 = q1 * 17
   value  = ((E0 << 4) + (E1 - E0) * w + 8) >> 4     (0..255)
   latent = value - 128                               (INT8)

For example q0 = 3, q1 = 12 and w = 5 give E0 = 51, E1 = 204, value 99 and latent
-29. A texel is one 64-bit latent bank word with latent c at bits [8c+7:8c].

Filter and perceptron
---------------------

::

   filter   c = 0..7 : acc = sum_t w_t * lat_t[c]              x_c = sat8(acc >>> shift_f)
   layer 1  j = 0..7 : acc = b1_j + sum_i W1[j][i] * x_i       h_j = max(0, sat8(acc >>> shift_1))
   layer 2  k = 0..3 : acc = b2_k + sum_i W2[k][i] * h_i       o_k = sat8(acc >>> shift_2)

The tap weights ``w_t`` are UINT8. Latents, ``W1`` and ``W2`` are INT8, and the
biases are INT16, sign-extended into the accumulator. Shifts are 0 to 15 and ``>>>`` is an arithmetic
shift. ``sat8`` clamps to [-128, 127]. Accumulators are 24 bits signed and cannot
overflow. At reset the weights, biases, ``shift_1`` and ``shift_2`` are 0, and
``shift_f`` is 8 because the trilinear weights sum to about 256. The register
layout of these values is in the interface specification, section Configuration
registers.

Result
------

Channel k is the FP16 value of o_k x 2^-7, which is exact, and sits at
``res_data[16k+15:16k]``. Zero gives +0 (16'h0000).

.. list-table::
   :header-rows: 1

   * - o_k
     - 1
     - 64
     - 127
     - -3
     - -128
   * - FP16
     - 16'h2000
     - 16'h3800
     - 16'h3BF0
     - 16'hA600
     - 16'hBC00

Ring packets
------------

A ring packet is 56 bits, ``{cmd[3:0], hop[3:0], addr[15:0], data[31:0]}``.

.. list-table::
   :header-rows: 1

   * - ``cmd``
     - Packet
     - ``data``
   * - 4'h1
     - read request
     - ignored
   * - 4'h2
     - write request
     - value to write
   * - 4'h9
     - read response
     - value read
   * - 4'hA
     - write response
     - 0
   * - 4'hD
     - error response (core in reset)
     - 0

A response carries the address of its request and hop count 0. The rules by which a
node executes or forwards a packet are in the interface specification, section
Register ring.


Slice
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ingress``
     - input registers, 8-entry request FIFO, a credit pulse to the top for each
       entry freed
   * - ``footprint``
     - footprint math above, pipelined, one request at least every 2 cycles, one
       pixel descriptor out
   * - ``latent_tags``
     - 32 fully associative latent lines with tags in flops, one block lookup a
       cycle
   * - ``pixel_queue``
     - 16 pixels in order, each waiting until all lines it uses are ready
   * - ``tile_tags``
     - 32 fully associative tile slots with per-beat arrival bits, miss FIFO (4),
       read queue (32), L2 requests
   * - ``block_store``
     - four ``sram_256x64_sp`` wrappers, address ``{slot, beat}``
   * - ``decompress``
     - one block in four cycles, four texels a cycle
   * - ``latent_banks``
     - eight ``sram_64x64_1r1w`` wrappers, bank ``{mip parity, y parity, x parity}``
   * - ``mac_array``
     - ``LANES`` INT8 lanes in quads of four, and ``CONTEXTS`` pixel contexts
   * - ``weights``
     - W1, b1, W2, b2 and the three shifts in flops, written over ``cfg_``
   * - ``egress``
     - layer-2 requantization, FP16, 8-entry result FIFO, answers to grants

Inside the slice the handshakes are valid and ready, and a combinational ready is
fine there.

Latent lookup
-------------

``footprint`` hands each pixel to ``latent_tags`` as a descriptor with its block
list, and for each tap the block index, the texel in the block, a present bit and
the weight. ``latent_tags`` walks the block list one lookup per cycle. A line holds
``{valid, tag[39:0], pending, ready, refcount[4:0]}``.

In one cycle the stage compares the tag with all 32 lines, selects the hit, checks
the pending bit and updates the tables at the end of the cycle, so the next lookup
sees the update. A hit raises the line's reference count. On a miss the stage takes
the victim chosen a cycle ahead from registered state. The victim is one of the 16
lines of the block's mip parity (``line[4]`` equal to tag bit 20) that is not
pending, has no references and is not the line allocated or hit in the current
cycle. The stage writes the tag, sets valid and pending, sets the count to 1, clears
ready and pushes ``{block_tag, line}`` into the miss FIFO of ``tile_tags``. It
stalls while that FIFO is full or no victim exists. A later lookup of the same block
hits the pending line and waits with it.

After its last block the pixel goes to ``pixel_queue`` with its line and texel per
tap, present mask, weights and the list of its distinct lines. A line becomes ready
(pending cleared, ready set at the end of the cycle) when ``decompress`` signals
its last write. ``pixel_queue`` watches the registered ready bits. Its head issues
when the lines of all present taps are ready and the MAC array has a free context. In the
issue cycle it reads the banks (one read per bank, once for two taps on one texel),
releases the pixel's distinct lines, which lowers each count by one, and hands the
pixel to ``mac_array``. The bank data arrives the next cycle. A released line can be
chosen as victim from the next cycle on, but its first new texel write comes at the
earliest after a block read, so the bank read of the issuing pixel is always done
first.

Tiles and fills
---------------

A tile slot holds ``{valid, tile address[35:0], arrived[7:0], reads[4:0]}``.
``tile_tags`` looks up one miss a cycle. On a hit it pushes a block read
``{slot, block_in_tile, line}`` into the read queue and raises the slot's read
count. On a miss it takes a victim slot with all beats in (or an invalid one, which
it prefers) and no queued read, writes the tile address, clears the arrival bits,
sets the read count to 1, queues the slot for an L2 request, raises
``l2_req_pending`` and pushes the read. Without a victim or with a full queue it
stalls.

A fill beat is registered at the slice pin. In the next cycle it is written into
all four block-store macros at ``{slot, beat}``, and its arrival bit is set at the
end of that cycle. A beat for a slot that is not waiting for it is not written and sets no bit.
The head of the read queue issues a block read once its beat
(``block_in_tile[3:1]``) has arrived, no fill is writing the block store in that
cycle and ``decompress`` can take a block. Its read count drops at issue. Half 0 of
the beat (``block_in_tile[0]`` = 0) is in macros 0 and 1, half 1 in macros 2 and 3.

Decompression and banks
-----------------------

``decompress`` takes a block with its line and writes four texels a cycle for four
cycles. In cycle k it writes the 2x2 quad with ``ty[1] = k[1]`` and
``tx[1] = k[0]``, so each texel goes to bank ``{line[4], py, px}`` at address
``{line[3:0], k[1], k[0]}``. The fourth write ends the line. A bank does not see a
read and a write of one address in the same cycle, because a line that is being
written is pending and no pixel reads it.

MAC array
---------

A context takes a pixel at issue, captures its eight tap texels the next cycle (an
absent tap gives 0) and then runs three groups of dot products: the filter (8), layer
1 (8) and layer 2 (4). A group is ready when its inputs are. The filter waits for
the texels, layer 1 for all requantized filter outputs and layer 2 for all
requantized hidden outputs. The lanes of a group run in lock step for eight cycles,
one term a cycle. Per context an operand bus carries a byte vector V and a scalar
S, and lane i of the group adds ``V[i] * S``. Terms follow one free-running
counter, so a group may start at any term, and every layer group running in a
cycle reads the same weight column.

The lanes are built as aligned quads of four (``LANES``/4 quads), and each cycle
the scheduler issues at most one group to the lowest free quads. The filter goes
first, then layer 1, then layer 2, and the oldest context goes first within a
phase. A layer-2 group takes one quad. A filter or layer-1 group takes two quads
at once when two are free. Otherwise it runs as two 4-lane halves in consecutive
issues, the low half first, and the high half takes the next issue ahead of every
other group. The low half's outputs are held until the high half ends, and both
reach the context together. A quad counts as free in the last term of its group.

.. list-table::
   :header-rows: 1

   * - Group
     - Lanes
     - Term t: V
     - Term t: S
   * - filter
     - 8
     - texel of tap t
     - ``w_t``
   * - layer 1
     - 8
     - column t of W1
     - ``x_t``
   * - layer 2
     - 4
     - column t of W2
     - ``h_t``

A lane has three register stages (operand, product and sum), so a group's sums
are complete 11 cycles after its issue. They are requantized into the context's
activation register in that cycle, and the next group of the context can issue in
the same cycle. The layer-2 sums (bias included) go to a two-entry output queue,
whose space is reserved when the layer-2 group issues, and the context is free
from then on. Layer-2 groups issue in pixel order, so results leave in pixel
order. ``egress`` requantizes with ``shift_2``, converts to FP16 and pushes the
result into its FIFO.


Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``reset_ctrl``
     - both reset synchronizers, port and late resets, the slice reset chain and
       the release order
   * - ``req_intake``
     - request port register, ``req_ready`` flop, 16-entry descriptor table
   * - ``distributor``
     - quads of four known requests to one slice, round robin over the slices, and
       an order FIFO of 256 ``{null, slice}`` entries that also holds the null
       requests. After a core reset the first quad goes to slice 0.
   * - ``result_merge``
     - grants results in order-FIFO order, ORs the slices' result buses, output
       FIFO with credits so one result a cycle can leave, zero for null entries
   * - ``l2_arbiter``
     - raised-request counts, token buckets, pacer, adaptive shares, L2 request
       port register
   * - ``fill_router``
     - fill port register, L2 tracker, drop of stale beats, the pipeline that
       brings a beat to its slice
   * - ``ring_node``
     - ring packets in the ``ring_clk`` domain and the crossing to ``clk``
   * - ``config_regs``
     - the top's configuration registers and the ``cfg_`` broadcast to the slices
   * - ``invalidate_ctrl``
     - the drain and cache clear started by a write to INVALIDATE
   * - ``spine_stage``
     - a plain register stage of parameter width

The SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64_sp``,
``sram_64x64_1r1w``, ``clock_gate`` (``ICGx1_ASAP7_75t_R`` with ``SE`` on
``scan_en``), ``synchronizer`` (two flops) and ``reset_sync``.

Slice ports are registered inside the slice, so each top-level wire between a spine
stage and a slice pin has a whole cycle. Flow control between the levels uses
credits and pulse counts, never a combinational ready.

Each spine carries a down bundle from the hub to its slice pair and an up bundle back,
through ``SPINE_STAGES`` registers each way. The slices tie low the four low mantissa
bits and the top exponent bit of each FP16 result channel, so the up bundle carries
the other 11 bits of each channel and the hub puts the zeros back. Spine 3 (slices 6
and 7) has no first stage for the fill fields (slot, beat and data, 264 bits). Its
second stage takes them from spine 0's first stage, which holds the same fill in the
same cycle. Slices 6 and 7 thus see each beat in the same cycle as the others, one
copy of the fill bus serves spines 0 and 3, and the fill port drives three spines
instead of four. Only the fill valids of slices 6 and 7 have a first stage of their
own on spine 3.

The distributor starts a quad only at a slice that holds at least 4 credits, so a
quad never waits for credit once started. The slice that took the last quad needs
at least 5 to be picked again, because the choice is made while the last request
of its quad is still being sent and its count does not yet include it.

Configuration writes
--------------------

A configuration write takes effect as soon as it reaches its register. A write to
the slice registers can land while a pixel is between its layers, and that pixel
then computes with a mix of old and new weights. The slice registers may
therefore be written only while the block is idle (every result returned), and the
testbench writes them only then. A descriptor may not be rewritten while requests
that use it are in flight. Shares can be written at any time, and the buckets take
the new value at the next pacer slot.

L2 tracker
----------

The tracker counts beats outstanding at L2. It adds 8 for each request handshake
at ``l2_req_valid`` and ``l2_req_ready`` and subtracts 1 for each beat accepted,
and both can happen in one cycle. A core reset alone leaves the count alone and
starts a drain. While draining, beats are accepted and dropped and the arbiter
grants nothing. The drain ends when the count reaches zero. The count is cleared
only when both resets are asserted together, once the clk domain has seen both
synchronized resets low for 16 consecutive cycles.

Cache invalidation
------------------

Latent lines and tile slots are tagged by texture ID, mip and position, and a
descriptor write does not touch them. When software reuses a texture ID for new
data, lookups would hit and return the old latents, so it must first clear both
caches with a write of 1 to INVALIDATE. The top then runs this sequence:

#. ``req_ready`` is held low.
#. The top waits until every request it has accepted has left on the result port
   and the L2 tracker count is zero, and then for 8 more cycles without traffic.
   The count of quiet cycles restarts whenever either condition fails.
#. It broadcasts a ``cfg_`` write at slice offset 0xFF with data 1, in a cycle
   without a ring write to the slices. Each slice then clears the valid, pending,
   ready, reference and arrival state of every latent line and tile slot.
#. After 8 more cycles, enough for the write to reach every slice, ``req_ready``
   is released.

STATUS bit 1 (``INVALIDATE_BUSY``) reads 1 until ``req_ready`` is released. A
slice clears on every write at offset 0xFF, whatever the data, so software must
not write the ring address 0x01FF itself, because that would clear the caches
under traffic.

The clear happens after the drain, so the new content must be in memory before the
next miss on the ID, which means before the first request for it after the clear.
Both orders are then safe. Software can write the new L2 content and the
descriptor and then INVALIDATE, or write INVALIDATE first and the new content and
descriptor before it sends a request for the ID. A request for the ID between the
change of content and the end of the clear can return old or new latents.

Ring node
---------

The ring side handles one packet at a time, in arrival order. A request that this
node executes crosses to the clk side through a four-phase request and acknowledge,
each direction through a two-flop synchronizer. The rules below keep either side
from waiting for the other forever.

* The clk side is reset with the top's logic behind the ports, so it leaves reset
  no earlier than the slices, and a configuration write always reaches slices that
  are out of reset.
* The clk side executes an access only on a rising edge of the synchronized request
  that it sees after leaving reset. A request that is already high when it leaves
  reset is ignored until it falls.
* The clk side raises a flag once it is out of reset and has seen the request low,
  and a core reset clears it. The ring side watches the flag through a two-flop
  synchronizer, and while it sees the flag low it answers the requests it executes
  with 4'hD. If it sees the flag low for four ``ring_clk`` samples in a row while an
  access is outstanding, it answers that access with 4'hD and withdraws the
  request. A shorter dip can come from a core reset that the clk side left before
  the request reached it, and the clk side then executes and acknowledges the
  access.
* The three synchronizers of the crossing have no reset, so each shows the other
  side's present state from the first edge after a reset of its own side.
* The ring side raises a new request only after it sees the acknowledge low.
* On a ring reset the ring side's request falls. The clk side completes an access
  it has already seen, so a write it has seen takes effect, then drops the
  acknowledge and goes idle. No response leaves for that access.

A request answered with 4'hD has no effect. Either the clk side never saw it, or it
saw it just before the reset, which then returned the register to its reset value.

Reads of the slices' registers return 0 from the top. A write to them is broadcast
on ``cfg_`` to all slices, and its write response leaves once the broadcast has
left the top.


Throughput
==========

A pixel costs 20 dot products of eight terms, 8 for the filter, 8 for layer 1 and 4
for layer 2, or 160 MACs. On hits a slice therefore needs at least 160/``LANES``
cycles per pixel, and the scheduler is built to reach that figure.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cycles per pixel in a slice
     - Results per cycle at the top
   * - 16 (built)
     - 10
     - 0.8
   * - 20
     - 8
     - 1.0

A pixel takes five quad groups of eight cycles (two for the filter, two for layer
1 and one for layer 2), or 40 quad cycles. At 16 lanes the four quads can run four
pixels per 40 cycles only if no quad idles. With two quads per filter or layer-1
group there would be cycles in which one quad is free and the waiting group needs
two. The split into halves fills those cycles, and the four quads then run at full
occupancy. At 20 lanes nothing splits, and the groups fall into a fixed split of 8,
8 and 4 lanes, with one pixel starting every 8 cycles. The unit testbench of the
MAC array measured exactly 10.0 cycles per pixel at 16 lanes and 8.0 at 20 over
1,000 back-to-back pixels (trial synthesis record in the run records). The
throughput goal in the specification's limits is 0.78 results per cycle on the
sustained workload.

``CONTEXTS`` follows from the time a pixel holds its context when no group waits:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - context taken, bank read issued
     - 1
   * - filter group, from its issue to the issue of layer 1
     - 11
   * - layer-1 group, from its issue to the issue of layer 2
     - 11
   * - layer-2 group issued, context free
     - 1
   * - context held at least
     - 24

At 16 lanes a slice starts a pixel every 10 cycles, so three contexts would allow
30 cycles and four allow 40. At 20 lanes three would allow exactly 24 and four 32.
A ready group waits whenever no quad is free, and a split group delays its context
by the cycle of its high half, so these waits must fit in the difference. Three
contexts would leave no room at 20 lanes and little at 16, so ``CONTEXTS`` is 4.

The other units keep pace. A pixel touches at most eight blocks, so the tag stage
needs at most 8 lookups per pixel. ``footprint`` takes a request at least every 2
cycles, and the pixel queue and the banks serve one pixel a cycle. On misses the L2
rate is one tile every 8 cycles for the whole top, which is one 256-bit beat a
cycle, or about 34 GB/s at 1.06 GHz.


L2 bandwidth partitioning
=========================

The scheme follows Section 3.3 of "Joint Exploration of Hardware Prefetching and
Bandwidth Partitioning in Chip Multiprocessors" and the token-bucket enforcement
of its evaluation (Section 4). A token generator fills a bucket per slice at the
slice's share of the L2 rate, and a request may go to L2 only with a token from its
bucket. We depart from the paper in one point. Results merge in order, so a slice
that waits for a token stalls the others. A paced slot that no token holder
can use therefore goes to a slice without a token.

Pacer and buckets
-----------------

The pacer earns one slot every 8 cycles and holds at most two, so the sustained
rate is one tile per 8 cycles with a burst of two. A grant spends one slot.

A bucket counts in 1/256 of a tile, and a token is 256. Every 8 cycles, in the
cycle in which the pacer earns a slot, each bucket gains its slice's share in force
and saturates at 512 (two tokens). A raised request that has no token yet takes
one from its bucket as soon as the bucket holds one, and the slice keeps the taken
token until one of its requests is granted. A backlogged slice therefore moves its
tokens out of the bucket as they arrive and loses none at the cap while it waits
for its turn. The pacer and the buckets start empty after a core reset, and so do
the taken tokens. The first slot is earned in the eighth cycle in which the arbiter
runs, which is the cycle before edge S + 12 of the release sequence.

Grants
------

In a cycle with a pacer slot the arbiter looks at the slices with raised requests
not yet granted (pending slices):

#. If a pending slice holds a taken token, the next such slice in round-robin
   order gets the grant.
#. Otherwise the slot is spare. The next pending slice in a separate round-robin
   order gets the grant.

The choice is registered, and the counters follow a cycle later, so no grant is
made in the cycle after a grant. A burst of two therefore comes as two grants two
cycles apart. A grant spends a taken token if its slice holds one when the grant is
counted, a cycle after the choice. The arbiter makes no grant while the L2 tracker drains or while the top's
L2 request queue has no room for the request, counting the grants still in their
round trip. Programmed shares should sum to at most 256. A larger sum oversubscribes
the pacer. Each slice then gets the smaller of its share and an even split of the
rate that the slices with smaller shares leave. For example, with shares (255, 255,
10, 10, 10, 10, 10, 10), slices 2 to 7 get 10/256 of the grants each and slices 0 and
1 about 0.383 each. A share of 0 is allowed, and such a slice is served by spare
slots only.

With all slices backlogged and shares summing to S at most 256, slice s receives
``share_s / 256 + (1 - S/256) / 8`` of the grants. For example, with slice 0 at 128
and the others at 18, slice 0 gets 0.501 of the L2 rate and each other slice 0.071.

Adaptive shares
---------------

In adaptive mode (CONTROL bit 0) the arbiter sets the shares once per epoch from the
requests that each slice raised in it, after the simplified optimum of Section 3.3
of the paper with all C_i equal to 1. There a core's share grows with its request
rate to the power 2/3. Per epoch:

::

   c_s      = requests raised by slice s, saturating at 255
   f_s      = floor(cbrt(c_s * c_s))                          (0..40)
   F        = sum of f_s
   F == 0   : shares unchanged
   F  > 0   : share_s = FLOOR + floor(max(0, 256 - 8 * FLOOR) * f_s / F)

We count raised requests, not grants, so that a starved slice still shows its
demand. The floor keeps each share above zero, and an all-idle epoch keeps the
previous shares instead of dividing by zero. With FLOOR below 32 the sum of the
shares is at most 256, and the spare slots take up the rest. FLOOR at or above 32
leaves nothing to divide, and every share is then FLOOR.

A sequential unit computes the shares after the epoch ends and replaces them one
slice at a time, each as soon as it is computed. The last one changes up to about
618 cycles after the end of the epoch. An epoch that ends while the unit is still
busy is not evaluated, so EPOCH must exceed about 620 cycles for every epoch to be
evaluated. The epoch counter and the request counts run in both modes. Clearing
CONTROL bit 0 puts the programmed shares back in force in the next cycle. Setting
CONTROL bit 0 keeps the programmed shares in force until the first epoch evaluated
in adaptive mode.

For example, with FLOOR = 8 and counts (200, 50, 0, 0, 0, 0, 0, 10), f is (34, 13,
0, 0, 0, 0, 0, 4), F = 51, and the shares are (136, 56, 8, 8, 8, 8, 8, 23), which
sum to 255.


Floorplan
=========

The top is an L around the cluster's L1 texture cache, which takes the northeast
part of the bounding box. The slices stand upright with their long edge, which
carries all signal pins, facing a vertical spine. The slices stand in mirrored
pairs, ``R0`` west of a spine and ``MY`` east of it. Over a slice the top can route
only on M7, which runs vertically, so the top's horizontal runs use two channels.
The south channel carries the fill bus, L2 requests and configuration. The middle
channel runs the full width between the bottom row and the left arm or the notch,
and carries requests, results, grants and scan between the hub and the spines. The
hub takes the slot left over at the notch's inner corner, next to the request and
result pins, and the width of the spine below its east edge, so that this spine's
buses rise straight into the hub instead of turning along the middle channel beside
those of the eastern spine.

Spine 3's fill bus is spine 0's (see Top). About half of its wires climb spine 0 to
spine 3's pins. The other half, those with the lower pins in spine 3, go round slice
0: west along the south channel, up the west strip, which carries only the ring's
wires besides, and east along the middle channel's west end to spine 3's foot. All
264 beside spine 0's own buses would take about 510 of the spine's 570 vertical
tracks between slice 0's fill and request pins.

::

   +-------------------------------------------+ . . . . . . . . . . . . . . . . .
   |             north strip                   |                                  .
   |   |    S6   | sp |    S7   |     hub      |   L1 texture cache               .
   |   |    R0   | 1  |    MY   |   req, res   |   (not part of the block)        .
   +------------------------------- middle channel -------------------------------+
   |   |    S0   | sp |    S1   |    S2   | sp |    S3   |    S4   | sp |    S5   |
   |   |    R0   | 1  |    MY   |    R0   | 2  |    MY   |    R0   | 3  |    MY   |
   +----------- south channel: ring (west), L2 ports and clk (centre) ------------+

Sizes
-----

The slice outline was first estimated at 80 x 210 um from the port widths and a cell
count of about 27,000. Synthesis gave 69,885 cells, so the outline was widened at
RTL freeze to the rectangle that holds the placed slice (scan flops in, before the
clock tree) at 54% of its core. The figures below are those of the placed slice of
3eee2ee, whose placement every later slice layout keeps, and of the top built from
it.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - macros per slice
     - 4 x 702.24 um2 (16.72 x 42 um) + 8 x 234.08 um2 (8.36 x 28 um)
     - 4,681.6 um2
   * - placed cells and taps per slice
     - 72,796 cells and taps, 12,965 of them flops
     - 10,423.7 um2
   * - slice core at 54%
     - (10,423.7 + 4,681.6) / 0.54
     - 27,973 um2 (built: 28,074.9 um2, 53.8%)
   * - slice outline
     - 210 um tall as planned, width from the core
     - 137.376 x 210 um (28,849 um2)
   * - die width
     - 7.992 um west strip + 6 x 137.376 + 3 x 11.988 um spines
     - 868.212 um
   * - die height
     - 11.904 south + 210 + 11.952 middle + 210 + 11.904 north, on the row grid
     - 455.76 um
   * - notch
     - east of the hub, north of the middle channel
     - 424.116 x 221.904 um

The routed slice fills 57.26% of its core, because the clock tree and hold repair
add cells after placement. The 8 um west strip holds the ring and test pins and their
port registers. The north strip is kept to the channel width as well.

Channels
--------

A horizontal channel of 12 um offers 437 tracks on M4 and M6 (250 at 48 nm and 187
at 64 nm). M2 is left to the cell rails and local wiring. The widest cross-sections
are estimates from the port widths.

.. list-table::
   :header-rows: 1

   * - Channel
     - Busiest cross-section
     - Wires
   * - south
     - fill data, slot, beat and per-slice valids (268), L2 address and slot from
       one spine (41), configuration (41), requests pending and grants, resets
     - about 360
   * - middle
     - request bus and valids (112), results (64), credits, result and L2
       handshakes, scan (32) for four slices
     - about 250

The spines run vertically between the slices of a pair. They use M5 and M7 in the
12 um gap and M7 over the two slices, so they have room to spare.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - notch, west inner edge
     - requests, climbing from the inner corner
   * - notch, south inner edge
     - results, running east from the inner corner
   * - south
     - L2 requests and fills, centred on spine 2, with ``clk`` and ``rst_n`` between
       them; the fill pins start 24 um east of the others, so that the fill port
       stands apart from the L2 request port
   * - west
     - ring ports at the south channel, test ports at the middle channel
   * - slice, east edge in ``R0``
     - all slice signal pins, in the top's spine order

The pin order on the notch edges is agreed with the L1 texture cache before RTL
freeze, and until then it follows the bit order of the buses.

Inside a slice
--------------

The ports are on the long edge that faces the spine, with the tag and footprint
logic next to them. The four compressed-block macros stand in a column along the
opposite edge with their pins toward the logic. The kit macros have their pins on
the west edge in ``R0``, so this column is placed ``MY``. The latent banks stand in
two columns by mip parity on either side of the MAC array, pins facing it. The
channels between macros are kept free of cells by placement blockages.


Clocking
========

The slice builds a clock tree from its ``clk`` pin. Beside each Liberty view, its
hand-off records the mean clock latency of its registers at that corner, each register
taken midway between its early and late arrival as flat timing takes it. The
Liberty's own clock-tree paths are the extremes over every sink, SRAMs and clock gates
among them. On the slice of 3eee2ee at SS their mean was 421.9 ps, against a mean
register latency of 449.6 ps in the same session.

The top builds its tree from the ``clk`` port on the south edge. A buffered trunk
climbs spine 1's channel to the middle channel and branches there to the four slice
pairs and the spine roots. The hub hangs on the trunk's centre, and the units beside
the port (the L2 port and the fill router) take their clock from the centre too, down
a return path built like the trunk. Each spine has a fishbone of leaf and branch
buffers, and the builder makes the trees of the hub and of the south channel. Every
group is then padded to one arrival, which is the slice pins' arrival plus the slices'
mean register latency, so that every ``clk`` flop of both levels stays within the skew
budget of Timing budgets. The padding is balanced at SS and at FF together. A
padding buffer at FF takes about 0.6 of its SS delay while the trunk's wires keep
more of theirs, so groups met at SS alone spread over 66 ps at FF. Each group's
padding is therefore a mix of LVT, SLVT and RVT buffers, whose delays scale differently
between the corners, chosen to meet the target at both. The L2 port's registers stand
15 ps ahead of the others at FF. Their ready input's hold counts from a reference
register's early arrival to theirs late, and its setup at SS leaves no room for hold
buffers. The fill port's registers behind the L2 fill pins form a group of their own
beside the L2 port's and take the same offset, since hold buffers on the fill inputs
cost their setup at SS. Once routed, the groups move against each other, since a wire keeps its
delay at every corner while the padding cells scale. The patch stage after the
detailed route therefore times the groups' median arrivals on the extracted
parasitics at SS and FF and changes the flavour of each group's padding buffers until
the groups meet one target at each corner. A flavour swap keeps the cell's footprint,
so no wire changes. ``ring_clk`` has a small tree in the ring node. Its leaf buffers
are placed at the centre of their registers and fixed before the later legalizations,
and a register more than 25 um from the others gets a leaf buffer of its own. Clock gates are the
kit's ICG behind the ``clock_gate`` wrapper.

The slice's tree is built by structure rather than by the tree builder. Every
register and SRAM clock pin sits three cells below the trunk: its clock gate, a branch
buffer and a leaf buffer. The 2,291 free registers (in groups of up to 40) and the SRAM
clock pins (in groups of four) hang on a twin buffer that stands in the place of a
gate, so every leaf net has the same depth. Leaves take up to 20 registers, and each
SRAM clock pin has a leaf of its own, because its 25 fF is worth about 50 register
pins. Branches take four leaves, and each gate is moved to the centre of its branches.
The single gate with more than four branches (the MAC array's texel gate, 512
registers) gets one more level. Every driver is sized from its load, from the leaves
up. The trunk is built in two passes. The first times each gate's subtree, and in the
second a gate whose subtree is slower than the median joins the trunk one or two levels
higher. What is left is balanced at the leaves, first by the RVT or SLVT flavour of
leaf and branch buffers and only then by delay buffers. At global route on the
placement of 3eee2ee, the registers spread over 29.2, 28.8 and 31.7 ps at SS, TT and
FF and the SRAM clock pins fall inside that band, with no delay buffer. The builder's
tree with leaf balancing had spread them over 106.4 ps at SS with 2,222 delay buffers.
The mean register latency at SS fell from 544.6 to 332.0 ps, which the top's tree
copies as padding.

Power grid
==========

A slice has M1 and M2 rails, M5 and M6 straps, and its power pins on M6. The kit
macros bring VDD and VSS out on M4 stripes, which the M5 straps pick up. The top has
M1 and M2 rails and an M5 and M6 grid where its cells are, M7 straps that drop
onto the slices' M6 pins, and an M8 and M9 mesh. M8 and M9 carry power only.
Where a port's routed wire meets the top's grid at the die's edge, the via stack
from a rail to the M5 strap there is left out, or the strap's end is cut back, and
that rail is joined on M3 to the next stack of its net on the same strap. Rails that
stop short of a strap of their net, at the edges of the spines, reach out to it
where the signal wires leave room.

Power enters from bumps. VDD and VSS each sit on a 50 um array, the two arrays offset
by half a pitch in both directions, with 16 um pads. There are bumps over the L
but none over the notch. Depending on where the array falls on the die, that gives
about 60 to 75 bumps per rail. The slices at the notch's inner corner have the fewest
bumps nearby. The first static IR runs set the strap pitches, and their figures
are in the run records.

IR drop budget
--------------

Static IR drop must stay within 3% per rail at 1.25 times the power-virus power.
Drop in a resistive grid scales with current, so that is 2.4% at the workload's
power. The drops of the two levels add, and the specification's limits share them
out:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Budget at 1x
   * - top
     - bumps to slice power pins, and to the top's cells
     - 1.8%
   * - slice
     - slice power pins to its cells
     - 0.6%

The slice gets about twice the drop that a stock grid shows at this density, so
that its MAC and bank hot spots need few extra straps. Each slice strap costs M5
and M6 tracks that the tag and bank buses need. The top has to work harder for its
share, but M8 and M9 carry no signals and can be widened freely. The design review
kept this split for that reason (R12 of the falconet-tex design review), and the
first static IR run at the top, with the real bumps as sources, checks it.

Power virus
-----------

The power-virus workload runs the testbench with every lane busy, refills back to
back at the full L2 rate and random data through all lanes and macros. A
``fakeram_256x64`` counts 2.5 mW and a ``fakeregfile_64x64`` 1.6 mW at full rate, so
the macros of one slice take 22.8 mW and those of the block 182.4 mW. The kit's
macro Liberty already charges energy on each clock edge, and sign-off adds a
macro's stated power to its Liberty power. The flow therefore builds Liberty copies
with the internal power removed and gives the two figures as the macros' power
(R10 of the falconet-tex design review).
A figure that rests on these values, or on the macros' typical-only Liberty,
is an estimate. The first power run gives the total, and its figure is in the run
records.


Timing budgets
==============

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with extracted
parasitics and 5% OCV early and late. Uncertainty is 30 ps for setup and 8 ps for
hold in both modes.

SRAM timing views
-----------------

The macros' Liberty files are typical only (0.70 V). A 10% derate alone does not
cover the slow corner, where the lower supply by itself slows logic by about that
much, and it does not move the macro outputs early enough for hold at the fast
corner. We therefore scale the macro views by the delay ratios of the kit's own
cells between corners. A script compares every entry of the kit's SS, TT and FF
tables for a few cells, including the SRAM threshold flavour, which is closest to
the devices around a memory:

.. list-table::
   :header-rows: 1

   * - Cell
     - Slow / typical
     - Fast / typical
   * - ``BUFx2`` (RVT), delay and transition
     - 1.242 to 1.618
     - 0.670 to 0.773
   * - ``INVx1`` (RVT), delay and transition
     - 1.172 to 1.622
     - 0.558 to 0.850
   * - ``DFFHQNx1`` (RVT), clock to QN
     - 1.414 to 1.634
     - 0.673 to 0.736
   * - ``BUFx2`` (SRAM flavour)
     - 1.255 to 1.676
     - 0.646 to 0.771
   * - ``DFFHQNx1`` (SRAM flavour), clock to QN
     - 1.388 to 1.735
     - 0.650 to 0.710

The flow builds a slow and a fast copy of each macro's Liberty, both without
internal power. Every delay and transition table is multiplied by 1.74 in the slow
copy and by 0.55 in the fast copy (the extreme ratios, rounded outwards). Setup,
hold and minimum period tables become the larger of the typical and the scaled
value, so scaling never eases a check. On top of the scaling, the macro cells keep
the 10% derate of a typical-only view, and the rest of every path the 5% OCV. The
ratios come from logic cells, not from the macros, so figures on SRAM paths remain
estimates.

Port and internal budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside the block
     - Left inside at 0.943 ns
   * - requests and ``req_ready``
     - 425 ps
     - 488 ps
   * - results and ``res_ready``
     - 375 ps
     - 538 ps
   * - L2 ports
     - 500 ps
     - 413 ps
   * - ring ports
     - 5 ns, half the ring period
     - 4.97 ns
   * - scan and test ports
     - 5 ns, half the shift period
     - 4.97 ns
   * - every port in shift mode
     - 5 ns, half the period
     - 4.97 ns

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. Within the
block the budgets below also hold.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Checked by
   * - L2 beat from the top pin to its slice's pins
     - 5 cycles
     - RTL and testbench assertions
   * - clock skew over every ``clk`` flop of both levels, through the hierarchy
     - 100 ps
     - the project's flat-timing script on the routed levels
   * - SLVT cells
     - at most 35% of cells
     - a project script
   * - top channel width
     - at most 12 um
     - the project's floorplan check

The slice ports connect a flop in the slice to a spine stage in the top. Their
budgets are in the slice's constraints, and the flat-timing run closes the
path across the boundary. The first floorplan sets the split, and its figures are in
the run records. The ring and ``clk`` domains meet only through synchronizers and
the four-phase handshake, whose paths are bounded by a maximum delay with a written
reason in the constraints.


Design for test
===============

The design is full scan. All flops are on chains except the flops of the
``reset_sync`` wrappers, which have an asynchronous clear and no scan version in the
kit. The clock gates take ``scan_en`` as their test enable, and ``test_mode`` holds
the synchronized resets released.

.. list-table::
   :header-rows: 1

   * - Chains
     - Top ports
     - Clock
     - Flops
   * - 0 to 31
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - slice s on chains 4s to 4s + 3, four per slice
   * - 32 to 34
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``clk``
     - the top's ``clk`` domain
   * - 35
     - ``scan_in[35]``, ``scan_out[35]``
     - ``ring_clk``
     - the ring domain

In the RTL the slice's ``scan_in`` is unread and ``scan_out`` is tied to 0. Scan
insertion connects them. The scan-insertion runs give the chain lengths, and their
figures are in the run records.

Chains are stitched by location after global placement, cut into vertical bands of
equal count with both ends at the scan pins. Once the clock tree exists, each chain
keeps its flops and its two ends but visits its flops leaf by leaf, so most shift
paths run between flops of one leaf net and need no hold buffer. The last flop of
the first stitch stays last, so no chain ends on the first stage of a
synchronizer. At the top, placement's repair buffers long hops, so the walk there
passes buffers: those that serve only the hop are taken out when the chain is
stitched again, and those that also drive other loads stay. A hop through an inverter
would change a chain's inversion, so the walk does not pass one and the stage stops
when a chain's end is not reached. The project's scan shift simulation shifts a
pattern through every chain.


Verification
============

The reference model (``model/falconet_ref.py``) computes each result bit
from this document, and the self-checking top-level testbench compares the RTL with
it. The testbench is written from this specification and the interface
specification by someone other than the RTL's author.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``+test=workload``
     - Sustained power-virus traffic. Refills come back to back at the full L2
       rate, the data is random, and the activity feeds the power analysis. It
       prints ``FIGURE pixels_per_cycle``. The walk asks one tile every eight
       cycles when the top returns 0.78 pixels a cycle, so that L2 stays the
       bottleneck while the lanes run faster than the throughput goal. The
       testbench keeps the pacer's slots at the L2 request port and prints, by
       reason, each slot dropped at the cap and each cycle in which a slot is
       held without a grant. A hits-only phase follows, which must give
       160/``LANES`` cycles per pixel in each slice within 2.5%.
   * - ``+test=random_l2``
     - Random requests with random L2 latency and beat order, tiles interleaved,
       and tile eviction under heavy fill traffic. It ends with the reuse of a
       texture ID, which must return the old latents only before INVALIDATE and
       the new ones only after it, and no request may be taken while INVALIDATE
       waits for a held result.
   * - ``+test=edges``
     - Register reset values and fields, LOD at and past the last mip, one-mip
       textures, a 256x64 texture at its last mips, wrap at the texture edges,
       unknown IDs and duplicate descriptors. Ring packets are checked as the next
       top in the ring sees them, so a response with hop 0 must pass unchanged.
   * - ``+test=resets_core``
     - Core resets at the minimum length in mid-traffic, back to back, with fills
       outstanding, and ring accesses during them.
   * - ``+test=resets_ring``
     - Ring resets at the minimum length during accesses.
   * - ``+test=resets_both``
     - Both resets together at the minimum length, from a random start state.
   * - ``+test=reset_sweep``
     - A core reset started in each cycle of one ring access.
   * - ``+test=port_reset_edges``
     - A reset asserted in a transfer at every port and in a transfer between the
       clocks, and an access in the first cycle after each reset ends.
   * - ``+test=shares``
     - Programmed shares with all slices backlogged, measured over a window of 256
       grants from a cold start. All shares are first written 0, so the buckets
       empty, and then the shares of the example under Grants are written. Each
       slice's fraction of the L2 requests must be within 0.01 of its figure. The
       window is short because, with the in-order merge, a slice at half the rate
       stays backlogged for only about 250 grants. A slice with share 0 must still
       get spare slots.
   * - ``+test=adaptive``
     - Adaptive mode with a slice idle for an epoch, an epoch without requests and
       shares at the floor.
   * - ``+test=review_cases``
     - The directed cases of the design review.
   * - ``+test=reset_crossings``
     - A ring write to FLOOR, SHARE[5] or DESC[13] while ``rst_n`` falls from 16 ns
       before to 24 ns after its transfer at ``ring_in``, in 0.5 ns steps, with
       ``rst_n`` low for the minimum 16 cycles. A 4'hD response must leave the
       register at its reset value, and 4'hA must leave the written value, or the
       reset value where the write can have landed before the reset. Then a ring
       reset and a core reset 0, 1, 2, 3 and 6 cycles apart in either order, never
       low together, while L2 holds 48 beats, and once both together. Apart, no L2
       request may go out before the old beats are in, nor on a tag still owed, and
       INVALIDATE and a later miss must complete. Together, the tracker must be
       cleared.

Each run takes ``+seed=N``. In every run the testbench counts the transfers at E1
and E2 of a reset on both sides, and fails on a ready or valid that the block
drives at E3 or later.

``make model`` runs two Murphi models (rumur) outside CI. ``l2_messages`` covers
the messages between the tile slots, the arbiter, the L2 tracker and L2, with
tokens, beats in any order and core resets back to back. ``slice_pipeline`` covers
the tag stage, the tile lookup and the pixel queue cycle by cycle, with the
same-cycle table updates and the victim rules as the only bypasses. It needs no
bypass from the fill bus, because a block read waits for the registered arrival
bit. Each counterexample they find becomes a directed test.

The project's scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a short four-state Icarus run in which no control
output is unknown after reset, flat timing across the hierarchy, the SLVT share,
and a CI check of the placed design against the floorplan and scan targets.

The four-state run also holds every chain output at 0 in every cycle, at the top's
ports and at the ports of a 20-lane slice that runs idle beside the top, since the
RTL ties them (the chains are stitched after synthesis). Without the tie a slice's
``scan_out`` is undriven: the bench, built by Verilator, reads an undriven output
as 0, so no bench run can show the difference, while the four-state run reads it as
z and fails (``make xprop-bad-scan``, which runs it on a copy of the slice without
the tie). CI runs the four-state run and both of its bad copies.

The slow and fast macro views described under SRAM timing views are built at the
flow's macro-library step, and timing sign-off checks them at both corners. That step
does not scale the views yet, so timing on SRAM paths so far rests on the typical
views with the 10% derate.

Mutants
-------

Sign-off draws mutants from the RTL and counts one as caught when a bench run fails
or hangs on it. Mutants that it proves equivalent, or sets aside by its rule for RAM
pins, need nothing from us. Every other survivor gets a test that kills it, or, where
no input that this specification allows can show it at a port, the argument below.
The mutants below stay survivors in the sign-off count, because the tool could not
prove them. The last one rests on the input rules rather than on the logic alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``footprint.v``, ``desc_tap_block`` of taps 4 to 7 of a one-mip pixel,
       bit 0 of the constant ``3'd0`` inverted
     - The same register stage clears ``desc_tap_present`` of those taps. The
       block index only selects a tap's line, and through it the tap's bank. The
       pixel queue gives a tap that is not present no bank read, and the MAC array
       masks its texel and its weight to zero, so the line it points at is never
       used.
   * - ``egress.v``, ``res_data[48]`` stuck at 0
     - Bit 48 is bit 0 of channel 3. ``int8_to_fp16`` always sets the three
       lowest fraction bits to zero, so the flop only ever loads 0. The same holds
       for bits 0 to 2 of every channel.
   * - ``mac_array.v``, the reset write ``quad_count[i] <= 3'd0`` enabled in
       every cycle
     - The write at issue and the count while the quad is busy come later in the
       same block, so they override it. In the remaining cycles the quad is idle,
       and an idle quad's count is already 0: reset clears it, issue sets it to 0,
       and it wraps from 7 to 0 in the cycle in which busy falls.
   * - ``clock_gate.v``, ``CLK`` inverted at the ICG of one word of
       ``weights``
     - The word then loads on the falling edge within the cycle in which its
       write is enabled, half a cycle early, so the MAC array sees the new value
       one cycle sooner. It loads its reset value the same way, because the gate
       is open throughout reset. The weights read as zero over the ring, so only
       a pixel in flight in that slice could see the early value. The slice
       registers may be written only while the block is idle (Configuration
       writes), so this rests on the input rules.

.. include:: protocol_models.rst
