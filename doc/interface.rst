======================
falconet-tex interface
======================

falconet-tex meets four neighbours at its top, ``falconet_tex``. The cluster's L1
texture cache sends sample requests and takes results, L2 takes tile requests and
returns fills, the register ring carries configuration, and the test controller
drives scan. Each of the eight slices, ``falconet_slice``, meets only the top. The
formats of requests, results, blocks and ring packets, and the arithmetic, are in
the falconet-tex specification.

Top ports are registered right behind their pins, and outputs come from flops. A
transfer on a valid and ready pair happens at a rising edge of its clock at which
both are high. A ready that the block drives does not depend on the valid of
the same cycle, and the block takes data only at a transfer. A valid that the block
drives stays high, with its data unchanged, until the transfer.

In the cycle rules below, cycle t is the cycle in which a signal is high at a pin
and t+1 is the next cycle of the same clock.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns, 10 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a sample request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the block can take a request
   * - ``req_data``
     - in
     - 96
     - ``clk``
     - ``{tex_id[15:0], lod[15:0], v[31:0], u[31:0]}``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the L1 side can take a result
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - four FP16 channels, channel k at [16k+15:16k]
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - a tile request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - L2 can take a tile request
   * - ``l2_req_addr``
     - out
     - 36
     - ``clk``
     - tile address ``{tex_id[15:0], mip[3:0], tile_y[7:0], tile_x[7:0]}``
   * - ``l2_req_tag``
     - out
     - 8
     - ``clk``
     - ``{slice[2:0], slot[4:0]}``
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - ``clk``
     - the block can take a beat
   * - ``l2_fill_tag``
     - in
     - 11
     - ``clk``
     - ``{slice[2:0], slot[4:0], beat[2:0]}``
   * - ``l2_fill_data``
     - in
     - 256
     - ``clk``
     - beat data, blocks 2b and 2b + 1 of the tile for beat b
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a packet is offered from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - the node can take a packet
   * - ``ring_in_data``
     - in
     - 56
     - ``ring_clk``
     - ``{cmd[3:0], hop[3:0], addr[15:0], data[31:0]}``
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a packet is offered to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - the next node can take a packet
   * - ``ring_out_data``
     - out
     - 56
     - ``ring_clk``
     - packet, same format
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - holds the synchronized resets released, low in functional mode
   * - ``scan_in``
     - in
     - 36
     - ``clk``, ``ring_clk``
     - chain inputs, chains 0 to 34 on ``clk`` and chain 35 on ``ring_clk``
   * - ``scan_out``
     - out
     - 36
     - ``clk``, ``ring_clk``
     - chain outputs, as ``scan_in``


Slice ports
===========

Slice inputs are registered inside the slice at the pin, and outputs come from
flops. In the top, each slice pin is connected through ``SPINE_STAGES``
register stages to the hub logic.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - clock gate test enable and scan enable of the inserted chains
   * - ``scan_in``
     - in
     - 4
     - chain inputs (unread in the RTL)
   * - ``scan_out``
     - out
     - 4
     - chain outputs (tied to 0 in the RTL)
   * - ``req_valid``
     - in
     - 1
     - a request for this slice in this cycle
   * - ``req_data``
     - in
     - 108
     - slice request, broadcast to all slices
   * - ``req_credit``
     - out
     - 1
     - pulse, one ingress entry freed
   * - ``res_avail``
     - out
     - 1
     - pulse, one more result is ready
   * - ``res_grant``
     - in
     - 1
     - pulse, the top takes one result
   * - ``res_data``
     - out
     - 64
     - the granted result, zero otherwise
   * - ``l2_req_pending``
     - out
     - 1
     - pulse, one more tile request raised
   * - ``l2_req_grant``
     - in
     - 1
     - pulse, the top takes one raised request
   * - ``l2_req_addr``
     - out
     - 36
     - tile address of the granted request, zero otherwise
   * - ``l2_req_slot``
     - out
     - 5
     - tile slot of the granted request, zero otherwise
   * - ``l2_fill_valid``
     - in
     - 1
     - a beat for this slice
   * - ``l2_fill_slot``
     - in
     - 5
     - slot of the beat, broadcast
   * - ``l2_fill_beat``
     - in
     - 3
     - beat number, broadcast
   * - ``l2_fill_data``
     - in
     - 256
     - beat data, broadcast
   * - ``cfg_valid``
     - in
     - 1
     - a configuration write, broadcast
   * - ``cfg_addr``
     - in
     - 8
     - register offset, the low byte of 0x0100 to 0x01FF
   * - ``cfg_data``
     - in
     - 32
     - write data


Top port protocols
==================

Requests and results
--------------------

The block takes at most one request a cycle and returns one result for each
request it has taken, in the order taken. A null request (unknown texture ID) gives
a result of zero in its place. There is no fixed latency. If ``res_ready`` stays
low, requests back up inside the block and ``req_ready`` falls. The result port can
send one result a cycle for as long as ``res_ready`` is high. ``req_ready`` is
also low while an invalidation runs (see INVALIDATE under Configuration
registers). The block holds at most 273 requests that it has taken and not yet
returned.

L2 requests and fills
---------------------

One transfer on ``l2_req_valid`` and ``l2_req_ready`` asks for one tile. L2 must
return eight beats for it, each beat number 0 to 7 once, in any order and
interleaved with beats of other tiles. Each beat carries the request's tag and its
beat number in ``l2_fill_tag``. Beat b holds bytes 32b to 32b + 31 of the tile.
There is no time limit on L2.

The block does not have two requests with one tag outstanding, and at most 256
tiles (eight slices of 32 slots) are outstanding. ``l2_fill_ready`` is high except
while the core is in reset, so L2 does not have to hold a beat for long.

Register ring
-------------

The ring ports move one packet per transfer in the ``ring_clk`` domain. A node
handles a packet from ``ring_in`` as follows.

.. list-table::
   :header-rows: 1

   * - Packet from ``ring_in``
     - The node
   * - read or write request with hop 0
     - executes it and sends the response with hop 0
   * - read or write request with hop above 0
     - forwards it with hop lowered by one
   * - response, or any other command
     - forwards it unchanged, whatever its hop

Only requests are executed, so a response that leaves a node with hop 0 passes the
following nodes unchanged and reaches the host as it was sent. Packets leave
``ring_out`` in the order in which they came in, and a response takes the place of
its request. The node may hold ``ring_in_ready`` low while it executes a request,
and the ring latency is not fixed.

A read returns the register's value (see Configuration registers). A read of a
slice register or an unmapped address returns 0, and a write to an unmapped address
or a read-only register is ignored. Both still get their normal response. While the
core is in reset, each request that the node executes gets an error response
(4'hD, data 0) and has no effect. The ring side learns of the core reset through a
synchronizer, so a request executed within 3 ``ring_clk`` cycles of the start of a
core reset, or within 6 of its end, may get either outcome. Here a request counts
as executed anywhere between its transfer at ``ring_in`` and its response's
transfer at ``ring_out``.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are low. In shift mode
``test_mode`` is high, ``scan_en`` is high while shifting and both clocks run at
10 ns. The chains are listed in the specification, section Design for test.


Slice port protocols
====================

A pulse at a slice port is high for one cycle per event. The top counts the
pulses from each slice, and it answers them one grant per event.

Requests and credits
--------------------

The top holds a credit count per slice, 8 after reset. It raises a slice's
``req_valid`` only with a credit, and spends one. ``req_data`` is shared by all
slices, and a slice takes it only in a cycle in which its ``req_valid`` is high.
The slice pulses ``req_credit`` once for each ingress entry it frees. It gives no
pulses for the eight entries that are free after reset.

Results
-------

The slice pulses ``res_avail`` once for each result it pushes into its result
FIFO. The top grants only results that it has counted, and at most one result a
cycle across all slices, because the result buses are ORed together.

.. list-table::
   :header-rows: 1

   * - Cycle
     - At the slice pins
   * - t
     - ``res_grant`` high
   * - t+1
     - the slice's input flop holds the grant
   * - t+2
     - ``res_data`` carries the oldest result, and is zero in other cycles


L2 requests
-----------

The slice pulses ``l2_req_pending`` once for each tile request it raises. The top
grants only raised requests that it has counted, at most one a cycle across all
slices. Two cycles after ``l2_req_grant`` is high at the pin, ``l2_req_addr`` and
``l2_req_slot`` carry the oldest raised request not yet granted, and they are zero
in other cycles. The top ORs them and forms ``l2_req_tag`` from the slice
number and the slot.

Fills
-----

The top raises ``l2_fill_valid`` of the slice named in ``l2_fill_tag`` and drives
the slot, beat and data on the shared fill bus. The slice can take a beat each cycle
and does not push back. Beats dropped after a core reset do not reach a slice.

Fixed latencies
---------------

The paths between the top pins and the slice pins have these latencies at
``SPINE_STAGES`` = 2. A path listed with "at least" can take longer when a queue on
the way is not empty.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - a beat taken at ``l2_fill_*`` to the slice's ``l2_fill_*`` pins
     - 3 (the budget is 5)
   * - a grant leaving the hub's grant register to the slice's answer back at the
       hub (2 x ``SPINE_STAGES`` + 2)
     - 6
   * - the arbiter's choice of an L2 grant to ``l2_req_valid``, while
       ``l2_req_ready`` is high (the hub's return delay of 6 and three registers)
     - 9
   * - a request taken at ``req_*`` to the slice's ``req_valid`` pin
     - at least 7
   * - ``res_avail`` at a slice pin to ``res_valid``
     - at least 12

Configuration
-------------

A ring write anywhere in 0x0100 to 0x01FF appears as one ``cfg_valid`` pulse with
the low byte of the address on ``cfg_addr`` and the data on ``cfg_data``, at all
slices. There is no response at this port. The slice decodes the offsets listed in
Configuration registers and ignores the others, except offset 0xFF. A write there,
whatever its data, clears the valid, pending, ready, reference and arrival state of
every latent line and tile slot. The top sends it at the end of an invalidation.

Slice reset
-----------

``rst_n`` is registered at the pin like the other inputs. While its logic is in
reset, the slice drives its outputs low and ignores its inputs. The top holds
its logic behind the ports in reset until the slice pins have seen ``rst_n`` high, as
the specification lays out under Slice reset and release order.


Configuration registers
=======================

The top's registers are in the ``clk`` domain. A core reset returns every register,
in the top and in the slices, to its reset value. Bits not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 40 10

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ID
     - RO
     - [31:0] block identifier
     - 32'h46540001
   * - 0x0001
     - STATUS
     - RW1C, RO
     - [0] ``unknown_id`` (RW1C), set at the third clk edge after the transfer of a
       request whose ID matches no valid descriptor. [1] ``INVALIDATE_BUSY`` (RO), 1
       while an invalidation runs
     - 0
   * - 0x0002
     - CONTROL
     - RW
     - [0] adaptive shares on
     - 0
   * - 0x0003
     - EPOCH
     - RW
     - [15:0] epoch length in cycles, 0 meaning 65,536, used from the next epoch
     - 1024
   * - 0x0004
     - FLOOR
     - RW
     - [7:0] least share in adaptive mode
     - 8
   * - 0x0005
     - INVALIDATE
     - WO
     - [0] write 1 to clear the latent lines and tile slots of every slice after
       the traffic has drained, reads 0
     -
   * - 0x0010 + s
     - SHARE[s]
     - RW
     - [8:0] programmed share of slice s in 1/256 of the L2 rate
     - 32
   * - 0x0018 + s
     - SHARE_NOW[s]
     - RO
     - [8:0] share of slice s in force, programmed or adaptive
     - 32
   * - 0x0020 + e
     - DESC[e]
     - RW
     - [28] valid, [27:24] mips, [23:20] log2_h, [19:16] log2_w, [15:0] tex_id
     - 0

The slice registers are written over ``cfg_`` to all slices at once. They are
write only and reset to 0, except ``shift_f``, which resets to 8. In W1[j][i] and
W2[k][i], j and k are the output and i the input.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Address
     - Register
     - Fields
   * - 0x0100 + 2j + q
     - W1 row j (0 to 7), half q (0, 1)
     - W1[j][4q+b] at [8b+7:8b], b = 0 to 3
   * - 0x0110 + 2k + q
     - W2 row k (0 to 3), half q
     - W2[k][4q+b] at [8b+7:8b]
   * - 0x0118 + j/2
     - b1, two per word
     - b1_j at [16(j mod 2)+15:16(j mod 2)]
   * - 0x011C + k/2
     - b2, two per word
     - b2_k at [16(k mod 2)+15:16(k mod 2)]
   * - 0x011E
     - shifts
     - [3:0] ``shift_f``, [7:4] ``shift_1``, [11:8] ``shift_2``

For example, writing 32'h00FF0180 to 0x0118 sets b1_0 to 384 and b1_1 to 255.

A write takes effect as soon as it reaches its register. The limits on writes
under traffic are listed under Where requests meet. The ring address 0x01FF must
not be written, because the slices take offset 0xFF as a cache clear.

A write of 1 to INVALIDATE runs the sequence of Cache invalidation in the
specification. ``INVALIDATE_BUSY`` reads 1 from the write until ``req_ready`` is
released, and a second write of 1 in that time is ignored. ``req_ready`` falls
within two cycles of the write reaching the register, and a request taken before
that is drained with the others. Software writes INVALIDATE before it reuses a
texture ID for new data, and waits for ``INVALIDATE_BUSY`` to read 0 before it
sends requests.


Resets at the ports
===================

The port handshake rule of the specification gives the edges at which a port can
still complete a transfer after its reset input falls. Such a transfer is counted
on both sides. After those edges every ready and valid that the block drives is
low, and it stays low until the release sequence has ended.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - requests and results
     - ``req_ready`` and ``res_valid`` low, results of taken requests lost
     - unaffected
   * - L2 requests
     - ``l2_req_valid`` low, an offered request that was not taken is withdrawn,
       and no new request until the tracker count is zero
     - unaffected
   * - L2 fills
     - ``l2_fill_ready`` low, then beats of earlier requests taken and dropped
     - unaffected
   * - ring
     - forwarding continues, requests to this node get 4'hD
     - ``ring_in_ready`` and ``ring_out_valid`` low, packets in the node lost

A reset ends when its input rises. An access offered from the first cycle after
that and held is taken once the port's ready rises, and the block then behaves as
after power-up. The minimum reset lengths are in the specification.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - The same missing block is looked up in consecutive cycles.
     - The first lookup allocates a line and marks it pending. The second lookup
       hits the pending line, so the block is held once, and both pixels wait for
       it.
   * - A line is hit in one cycle and a miss in the next cycle needs a victim.
     - The victim is chosen a cycle ahead from registered state and is not the
       line hit or allocated in the current cycle. The miss takes another line, or
       stalls if none is free.
   * - A lookup and the last texel write of its line fall in one cycle.
     - The lookup sees the line pending and counts a reference. The pixel waits in
       the pixel queue and issues once it sees the registered ready bit, in the next
       cycle.
   * - A hit raises and a release lowers one line's reference count in one
       cycle.
     - Both apply.
   * - A fill beat and a block read meet on the block store in one cycle.
     - The fill wins and the read waits.
   * - A miss finds its tile slot in the cycle in which the beat it needs arrives.
     - The read waits at the read queue until the arrival bit is set at the end of
       that cycle, and then issues.
   * - A read is queued for a tile slot in the cycle in which another read of it
       issues.
     - The read count goes up and down, and both apply.
   * - A beat arrives for a slot that is not waiting for it.
     - It is ignored, not written and sets no arrival bit.
   * - One slice misses twice on one tile.
     - The second miss hits the slot, and L2 sees one request. Two slices that miss
       on one tile each ask for a copy.
   * - Two slices raise L2 requests in one cycle.
     - The arbiter's rules decide, with one grant per pacer slot. Slices that hold
       a taken token go first in round robin, and a slot is spare, going round
       robin to any pending slice, only when no pending slice holds one.
   * - A request handshake and an accepted beat fall in one cycle.
     - The tracker adds 8 and subtracts 1.
   * - A beat arrives while the tracker count is above zero after a core reset.
     - It is accepted and dropped, and the count falls by one.
   * - A ring request reaches the core during a core reset.
     - It gets 4'hD with data 0, has no effect and does not hang the ring.
   * - A ring reset is asserted while the clk side serves an access.
     - The clk side completes an access it has seen, so a write it has seen takes
       effect, and returns to idle. An access it has not seen is dropped. No
       response is sent, and software must read the register back to know the
       outcome.
   * - A slice register is written while pixels are in flight.
     - Not allowed. The write takes effect at once, and a pixel in flight can use
       a mix of old and new weights.
   * - A descriptor is written while requests that use it are in flight.
     - Not allowed. A request can take its ID match from the old entry and its
       shape from the new one. Writing another entry is allowed, and requests
       matched after the write see it.
   * - A share is written while requests are in flight.
     - The buckets add the new share from the next pacer slot on.
   * - Two valid descriptor entries hold the same texture ID.
     - The entry with the lowest index wins.
   * - A request with an unknown ID and a write of 1 to STATUS bit 0 fall in one
       cycle.
     - The bit stays set.
   * - A texture ID is reused for new data.
     - Lookups return the new data only after INVALIDATE has completed with the
       new content in memory. A request for the ID between the change of content
       and the end of INVALIDATE can return old or new latents.
   * - A request is offered in the cycle of a write to INVALIDATE.
     - It may be taken. It is then drained with the other requests, and its
       result leaves before the caches are cleared.
   * - A ring write to the slice registers falls in the cycle in which the clear
       would go out.
     - The ring write goes first, and the clear follows in the next cycle without
       a ring write to the slices.
   * - A reset is asserted while a transfer is offered at any port.
     - A transfer at one of the edges that the port handshake rule allows
       completes and is counted on both sides.
