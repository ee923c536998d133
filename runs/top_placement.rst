Top placement
=============

Run: ``make top-synth top-floorplan top-pdn top-place`` on the working tree over
commit 04f4f8f, with the slice entering as the abstract and Liberty views of the
placed slice (137.376 x 210 um, die 868.2 x 455.8 um), four threads. Timing at
SS (0.63 V, 100 C) with scan flops swapped in, clock gates, 5% OCV, 30 ps
uncertainty, ideal clocks and placement-estimated wires. Hold is also read at FF
in a session of its own.

The first placement of the top was a scratch build (die 883.8 x 455.8 um), and its
worst paths all began at the core late reset in ``reset_ctrl``. That reset was one
register (the AND of two chain flops) that fed every unit of the hub across the
die::

    Startpoint: u_reset_ctrl/core_delay[1]$_DFF_P_
    Endpoint: u_l2_arbiter/u_share_adapt.epoch_left[15]$_DFF_P_
                              -83.4   slack (VIOLATED)

Reset and units
---------------

``reset_ctrl`` now sends the late reset out one cycle ahead, and every unit
registers its own copy, so each unit sees the reset in the same cycle as before.
There are 11 copies, one in each of ``ring_node``, ``config_regs``,
``invalidate_ctrl``, ``req_intake``, ``distributor``, ``result_merge``,
``l2_arbiter``, ``share_adapt``, ``fill_router`` and the two ``port_output``
instances. Yosys merges equal registers, and a keep on the register itself does
not stop it, so each copy carries ``(* keep *)`` on its always block. All 11 are in
the synthesized netlist.

The L2 request port is now a unit of its own (``u_l2_port``) in the top, so that
it can be placed at its pins, and the flop that counts accepted requests for the L2
tracker moved into ``fill_router`` beside the same pins. The top's own logic
synthesizes to 29,195 cells, against 29,232 at 04f4f8f with the same script,
counting all eight spine stage instances. Placed, it is 30,173 cells (8,537 scan
flops, 162 clock gates, 6,260 buffers) besides 14,992 taps.

Placement
---------

With the reset fixed, the committed placement script did far worse (run 1 below).
Global placement spread the hub's cells over the whole die, and the gates behind
the far spine stages were stranded. The far stages were moved into their spine
after global placement, and the second, incremental placement stopped at its
first iteration because the overflow (0.087) was already under its target::

    Startpoint: g_spine[2].g_stage[0].u_down/stage[316]$_DFF_P_
    Endpoint: g_spine[2].g_stage[1].u_down/stage[316]$_DFF_P_
                             -836.6   slack (VIOLATED)

The inverter between those two stages of spine 2 stood at (120.8, 444.4), while
both registers sit at x = 724 to 726. The placement script then changed as
follows, about one change a run:

- The hub's units are fenced in the slot between the top row and the notch.
  OpenROAD's placer counts the notch's placement blockage in full against every
  region, which gave the fence a negative target density (GPL-0305). We lift the
  blockage for global placement and put it back after.
- Every far spine stage is fixed before global placement, on its spine at the spot
  nearest its source. That is the L2 fill pins for the fill bus, and the hub's
  south edge for everything else.
- The L2 request port is fenced in the south channel at its pins. In run 2 it had
  been pulled toward the FIFO in the hub, and ``l2_req_ready``, with 413 ps inside
  the block for about 90 load selects, missed by 60 ps.
- Setup repair works to a 30 ps margin, which the clock tree and routing will
  take, and slew is repaired again after each legalization.
- Wires are held to 200 um. The slice views set no slew limit on their pins, so in
  run 4 each scan input still ran about 900 um into its slice unbuffered, with 3.5 ns
  of slew at the pin. In run 5 the worst slew at a slice's scan input is 255 ps.

====================== ========= ======== ======== ======== ======== ========
figure                 scratch   run 1    run 2    run 3    run 4    run 5
====================== ========= ======== ======== ======== ======== ========
late reset             one flop  copies   copies   copies   copies   copies
hub fence, far stages  no        no       yes      yes      yes      yes
L2 port at its pins    no        no       no       yes      yes      yes
margin, wire length    no        no       no       no       margin   both
setup WNS at SS (ps)   -83.4     -836.6   -60.0    +0.7     +31.6    +31.7
setup TNS at SS (ps)   -363.0    -68,015  -1,687   0.0      0.0      0.0
hold WNS at SS (ps)    +16.5     +19.5    +19.6    +19.5    +19.7    +19.7
hold WNS at FF (ps)    not run   not run  +4.1     +4.0     +4.1     +4.1
slew and load misses   462       553      57       50       2        2
route overflow         228,425   not run  not run  not run  165,653  166,439
====================== ========= ======== ======== ======== ======== ========

The scratch column is its report as found, on a netlist older than cdd452b. All
other runs are on the working tree. Run 5 is the result. Its five worst setup
endpoints at SS::

    31.7  u_result_merge/reserved[4]             from u_result_merge/u_port.skid_valid
    35.0  u_result_merge/reserved[3]             from u_result_merge/u_port.skid_valid
    36.9  u_result_merge/u_port.main_data[39]    from u_result_merge/u_out_fifo.read_pointer[2]
    37.1  u_invalidate_ctrl/wait_count[0]        from u_ring_node/bus_state[2]
    41.4  u_l2_arbiter/u_share_adapt.request_count[4][6]
                                                 from g_spine[2].g_stage[0].u_up.stage[4]

The five worst hold endpoints at FF are fill port registers right behind their
pins. ``l2_fill_data[105]`` to ``u_fill_router/beat_data[105]`` is at +4.1 ps, and
bits 101, 116, 124 and 128 are at +4.2 ps. The placement took 17 minutes.
``make top-check-floorplan`` passes on it, and so does the early sign-off, which
we ran as ``make top-early`` does but with ``-j 3``.

Congestion
----------

The route overflow is from a global route of the placed top (M2 to M7, layer
adjustment 0.5, five congestion iterations) with the clock nets left out. Most of
it lies along spine 0, in the middle channel between the hub and spines 0 and 3,
and in the south channel beside the L2 pins. Spine 0 also carries spine 3's fill
bus up from the south channel. The placement lowers the overflow but does not
clear it, and the channels will not route as they stand.

Not checked
-----------

The bump list in ``signoff/falconet_tex.toml`` was written for a 139.968 um slice,
so ``top_power_sources.tcl check`` fails and stops ``make top-pdn``. The grid stage
was run with its own command, and the bump list was left as it is. No clock tree,
routing, extraction or sign-off timing has been run on the top, and the hold
figures are from before the tree.

Clock tree trial
----------------

Run: ``flow/cts.tcl`` of fb8cc60 on the placed top of f2809d6 rebuilt with the
routed slice's views (WNS +30.6 ps, hold +4.1 ps at FF), eight threads, in a
scratch folder. The first attempt stopped in the scan reorder, because the top's
placement puts repeaters on long shift wires and the walk from ``scan_in[33]`` did
not reach ``scan_out[33]``; such chains now keep their first order. The second
attempt built the tree, added 2,901 leaf balancing buffers, and stopped in the
detailed placement right after::

    [INFO DPL-0034] Detailed placement failed on the following 1057 instances:
    [ERROR DPL-0036] Detailed placement failed.

The cells left over are the builder's dummy loads and the balancing buffers, which
the script places at the driver of each leaf. Not tried yet: spreading the chains
along their leaf instead of stacking them at the driver, and balancing the top's
registers against the slices' insertion delay with fewer buffers. The top has no
clock tree, route or sign-off run.
