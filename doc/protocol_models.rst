Protocol models
---------------

Two parts of the tile fetch protocol can fail in ways that simulation seldom
shows. One is the exchange of messages between the slices' tile slots, the
top's L2 arbiter and tracker, and L2. The other is the slice pipeline that
reads the line and slot tables in one cycle and writes them at its end. We
wrote a small Murphi model of each before the RTL of ``latent_tags``,
``tile_tags``, ``pixel_queue``, ``l2_arbiter`` and ``fill_router``, and
checked it with rumur. ``make model`` builds and runs both in
``build/model/`` on two threads and fails on any error, deadlock or
unreached cover point. It is not part of CI.

==============  ============================  =========  ===========
Model           File                          States     Run time
==============  ============================  =========  ===========
L2 messages     ``model/l2_messages.m``       5,047,456  89 to 103 s
Slice pipeline  ``model/slice_pipeline.m``    1,068,505  128 s
==============  ============================  =========  ===========

The run times were measured with two threads on the project machine.

L2 message model
~~~~~~~~~~~~~~~~

Every agent is a group of rules that fire in any order, so any message can
be delayed for any time. A tile miss turns a free or completed slot into a
raised one and sends an ``l2_req_pending`` pulse. The arbiter counts the
pulses per slice and grants on a pacer slot when the request port has room.
It picks a pending slice that holds a token, round robin, and gives the slot
to a pending slice without a token only when no pending slice holds one. The
slice answers a grant with its oldest raised slot on the shared bus. The top
moves it to the L2 request port, and the handshake there adds two beats to
the tracker. L2 returns the beats of all tiles it owes in any order, one at a
time, through the fill port register to the slice.

A core reset goes through four steps. When it is asserted the handshake
flops at both L2 ports are cleared, and a transfer in the same cycle is
modelled as the step just before. One step later the logic behind the ports
is cleared (slices, arbiter, request and fill port registers), and the drain
flag is loaded with whether the tracker count is above zero. The logic is
then released, and the handshake flops last. The model allows two resets in
a run. Both resets together also clear the tracker, and the model asserts
them only when L2 owes no beat, as the reset rules require. A request made
before the latest core reset carries a stale mark, which exists only in the
model and lets the checks tell its beats apart.

=============================  ===========  ======
Parameter                      Model        Design
=============================  ===========  ======
Slices                         2            8
Tile slots per slice           2            32
Beats per tile                 2            8
Token bucket depth             1
Pacer burst                    1            2
Requests held in the top       1
Core resets in one run         2            any
=============================  ===========  ======

This is the smallest size at which requests collide. Two slices are needed
for a token holder to meet a slice without a token, and for the fill bus to
have a wrong destination. Two slots per slice give two tiles in flight whose
beats interleave, and a slot that is reused while the other still waits. No
rule names a beat by its position. A rule only asks whether one beat has
arrived or all have, so two beats already give every case (none, one, the
other, both, in either order). Two core resets cover a reset while the
tracker is still draining from the one before, the case that an epoch bit in
the L2 tag would get wrong.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Check
   * - A slot gets data only from its own request
     - A beat reaching a slice must be current, for a waiting slot, and not
       arrived before.
   * - No beat lost or counted twice
     - The tracker equals the beats L2 owes, in every state. A beat accepted
       at a count of zero, or a current beat dropped, is an error.
   * - No tag reused at L2
     - L2 must owe nothing on a tag that it takes.
   * - Arbiter and slices agree
     - Raised slots equal the pulses in flight plus the arbiter count plus
       the grants in flight.
   * - Order
     - A grant always finds a raised slot, and only one answer is on the bus
       at a time.
   * - Deadlock freedom
     - From every state, a state where no slot waits for a grant and one
       where the tracker is zero can be reached (rumur liveness).

Slice pipeline model
~~~~~~~~~~~~~~~~~~~~

Here one rule is one clock cycle of the whole slice. The rule reads a copy of
the registers and writes the values they take at the end of the cycle, so
nothing sees an update before the next cycle unless the design says it does.
The inputs of the cycle are the pixel offered by ``footprint``, the fill beat
in the pin register and the MAC context ready. A beat can come in any cycle
after its slot was allocated. In one cycle the model does the fill write and
arrival bit, the decompress write and ``line_done``, the block store read
from the read queue head, the tile lookup of the miss FIFO head, the pixel
queue issue with its bank read and release, and the tag stage lookup.

The only same-cycle effects are those the design states. A reference count
takes the increment of a hit or allocation and the decrement of a release in
the same cycle, and a slot read count likewise. The tag stage victim for each
mip parity is chosen at the end of the cycle from that cycle's registers. It
is never the line hit or allocated in that cycle, and the next cycle's miss
uses it. The tile victim is an invalid slot first, then a slot with every
beat arrived and no read queued, judged on the registered bits. A pixel issues
on the registered ready bits. The victim is the lowest free line, and for a
tile the lowest invalid slot, else the lowest free one.

=============================  =====  ======
Parameter                      Model  Design
=============================  =====  ======
Latent lines (per parity)      2      16
Tile slots                     2      32
Beats per tile                 2      8
Miss FIFO entries              2      4
Read queue entries             4      32
Pixel queue entries            2      16
Blocks per pixel               1, 2   1 to 8
Decompress write cycles        4      4
=============================  =====  ======

Pixels draw on four blocks. Blocks 0 and 1 lie in tile 0 and block 4 in tile
2, all on an even mip, and block 2 lies in tile 1 on an odd mip. Three even
blocks compete for two even lines, and three tiles for two slots, so both
tables evict. Blocks 0 and 1 share a tile, so a line miss can hit a tile that
is still filling. The pixels are the four single blocks and the pairs (0, 1),
(0, 2) and (1, 4).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Property
     - Check
   * - A block sits in one line at most
     - Invariant, and at every tag compare.
   * - A tile sits in one slot at most
     - Invariant, and at every tile compare.
   * - A line with references is never evicted
     - At allocation, with the reference count equal to its users in every
       state.
   * - A pixel reads only ready lines of its own blocks
     - At issue, the line still holds the block and the bank holds that
       block's data.
   * - A slot with queued reads or beats outstanding is never reused
     - At allocation, with the read count equal to the queued reads in every
       state.
   * - Every pending line is fetched once
     - Exactly one miss, read, block register or decompress entry for each
       pending line.
   * - Bank read and write never meet on one line
     - At issue.
   * - No deadlock
     - Every state has a cycle that changes it.

Data is tracked by tag. A fill writes its tile number into the block store
entry, a block read passes it to decompress, and the last write of decompress
puts it into the line. A pixel compares that tag with its own block. Order is
held by construction, because the pixel queue is a FIFO in the model as in
the design.

Deadlock in this pipeline always becomes total. A pixel that waits for ever
holds its lines, the pixel queue fills behind it, and the tag stage stalls.
Once the beats still owed have arrived no cycle can change the state, and
rumur reports that. We used this check instead of rumur liveness. On a
larger version of the model its proof advanced by about 2,000 states a second
with two million left, far beyond the time limit.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has no clock. It does not check the fixed latencies (the
answer two cycles after a grant, the 5-cycle fill path), the shares that the
token buckets reach, the adaptive share computation or the ring. It proves
that a grant can always be reached, not that it comes within a bound. The
slice pipeline model leaves out ``footprint``, the MAC array and the L2
request queue, whose grant timing it replaces by beats that may come in any
cycle after the miss, and it looks a tile up in one cycle where ``tile_tags``
takes two, so the two-cycle lookup is not checked, although the victim
argument is the same. It keeps one block per beat, so the block store half
select is not covered. The MAC array is assumed to retire in order. A version
with all six pairs of the four blocks and a two-cycle decompress explored
2,350,952 states in 366 s, over our limit of five minutes a model. We kept the
three pairs that give two blocks of one tile, one block of each mip, and two
even blocks of different tiles, and restored the four write cycles.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Both models pass with the rules of the specification once two rules of the
fill router were made exact. Each was found as a counterexample to a
plausible reading, and each has a testbench case.

The first concerns where the drop decision is taken. If the fill router drops
beats by looking at the drain flag further down its pipeline, the last stale
beat is delivered. That beat takes the count to zero when it is accepted and
clears the flag before the beat reaches the drop stage. The trace has 15
steps: one request taken by L2, one beat returned, a core reset with the
other beat owed, release, and the last beat. A slot is waiting from the tile
miss on, so a new miss after the reset that takes the same slot would write
the old tile's beat as its own. We decided that the decision is made at the
fill port register, from the count before the beat is subtracted, and that it
travels with the beat. The testbench holds back one beat of a tile over a
core reset and returns it only after a new miss has taken the same slot. No
slice pin may see that beat, no L2 request may leave before it is accepted,
and the new pixel must get the new tile's data.

The second concerns the drain flag. If a core reset sets the flag and only
the decrement to zero clears it, a reset taken with nothing outstanding
blocks L2 requests for good. The trace asserts both resets, then a core
reset, and ends in deadlock with every slot raised. We decided that the flag
is loaded with whether the count is above zero and is clear whenever the
count is zero. The testbench asserts a core reset with no tile
outstanding, then sends a request that misses, and expects ``l2_req_valid``.

We also had to decide the following.

* A grant is given only when the top has room for its answer, counting grants
  and answers in flight, so the answer never meets a full request port.
* The tracker needs 12 bits, because no new request is made while it drains
  and it therefore never exceeds 8 x 32 x 8 = 2048 beats.
* The tag stage looks up the last block of a pixel only when the pixel queue
  has room by its registered count. A stalled lookup changes no table.
* The miss FIFO full condition is also taken from the registered count.
* A read issues when its beat's registered arrival bit is set, no fill writes
  the block store in that cycle, and decompress can take the block in the
  next cycle.
* The tile victim takes no bypass from the fill bus. A slot whose last beat
  arrives in the cycle of a tile miss is free only from the next cycle, which
  avoids setting and clearing its arrival bit at the same edge.
* A line released by an issuing pixel is free in the next cycle's victim
  choice and can be allocated the cycle after. Its bank read is done by then.
* A reference count never exceeds 17, the 16 queued pixels plus the one in
  the tag stage. A read queue of 32 entries never overflows, because each
  pending line has exactly one read.

To see that the checks work, we broke one rule at a time in a copy of a
model and ran it. Every copy failed.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Rule broken
     - Model
     - Failure
   * - Ready gated by the asserted reset, so L2 retires a beat that is not
       counted
     - L2 messages
     - Tracker differs from the beats owed
   * - Tracker cleared by a core reset alone
     - L2 messages
     - Tracker differs from the beats owed
   * - Grants while the tracker drains
     - L2 messages
     - L2 tag reused while beats are owed
   * - Drop decided after the port register
     - L2 messages
     - Stale beat delivered to a slice
   * - Drain flag set by every core reset
     - L2 messages
     - Deadlock
   * - Victim ignores the reference count
     - Slice pipeline
     - Line with references evicted
   * - The same, without that check
     - Slice pipeline
     - Line no longer holds the pixel's block
   * - Victim may be the line hit or allocated in this cycle
     - Slice pipeline
     - Line with references evicted, after 4 cycles
   * - Tile victim ignores queued reads
     - Slice pipeline
     - Slot reused with reads queued
   * - Victims only among invalid lines
     - Slice pipeline
     - Deadlock
