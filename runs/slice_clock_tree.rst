Slice clock tree, route and ECO
===============================

Run: ``make slice-final slice-handoff`` (flow scripts of 6ba5096) on the placed
slice of b38651f, eight threads, with SS and FF loaded together so that hold repair keeps the
setup slack. Figures at SS (setup) and at both corners (hold), 5% OCV, 30 ps setup
and 8 ps hold uncertainty, 10 ps hold margin, placement-estimated wires until the
global route.

The first tree came straight from the builder. It put the clock gates and the
SRAMs on a tree of their own, balanced it against the free registers with chains of
delay buffers, and left the registers between 352 and 534 ps at SS. The SRAMs came
out about 150 ps ahead of the registers that drive their addresses, so the worst
setup path ran into an SRAM address pin and the worst hold path into its write
data::

    Startpoint: u_pixel_queue/read_index[1]$_SDFFE_PN0P_
    Endpoint: u_latent_banks/u_bank0.u_macro      (raddr_in[2])
                             -190.0   slack (VIOLATED)

Hold repair then met 9,367 failing endpoints, nearly all of them shift paths
between neighbours of a chain that hang on different leaves, and had not finished
its first pass after 25 minutes.

Taking the SRAM clock pins off the tree and hanging them on the nearest
register's leaf afterwards made it worse (an SRAM at 621 ps against 166 to 321 ps
for the flops), because the nearest register on the free clock was often far away.
That variant was dropped.

The committed flow keeps the builder's tree and then balances the leaves by timing
them (``flow/clock_balance.tcl``). Every leaf net whose registers or SRAMs arrive
more than 15 ps ahead of the 90th percentile of the register latencies (520.7 ps)
gets a chain of BUFx4 at its root, and a leaf that ends more than 15 ps late loses
the builder's last delay buffer. Leaves that also drive a clock gate or a lower
branch are left alone. After that the chains are stitched again leaf by leaf
(``flow/scan_reorder.tcl``), so that most shift paths stay inside one leaf.

========================================== ============== ==============
figure                                     builder only   committed flow
========================================== ============== ==============
delay buffers added after the builder      0              2,222
scan chain leaves crossed (four chains)    not counted    356, 336, 402, 316
setup WNS at SS before repair (ps)         -190.0         -148.3
hold WNS before repair (ps)                -251.5         -66.8
endpoints failing hold before repair       9,367          2,011
setup WNS after repair (ps)                not reached    +0.6
hold WNS after repair (ps)                 not reached    +8.4
hold buffers                               not reached    4,068 (+1.9% area)
clock tree stage time                      stopped        905 s
========================================== ============== ==============

Global route: no overflow on any layer (M2 42%, M3 47%, M4 26%, M5 14%, M6 5%),
setup WNS -24.5 ps before and +0.2 ps after repair on global-route parasitics, hold
+10.0 ps.

Detailed route: 4,428 s on eight threads, peak memory about 20 GB, 14,732
violations after the first pass and none after the last.

Extracted parasitics then showed -7.7 ps of setup at SS on six endpoints (sign-off's
first run read the same figure) and 60.4 ps of clock slew at TT on three register
pins, against sign-off's 60 ps. The ECO stage (``flow/eco.tcl``) swaps threshold
flavours only, so no cell moves and no wire changes. Its first order, setup at SS
and then the clock drivers at TT, left -26.9 ps, because the faster clock drivers
moved their leaves. The committed order swaps the drivers of clock pins above 57 ps
at TT first and then the data cells of every path under 5 ps at SS, never a flop,
whose faster clock-to-output had cost 2 ps of FF hold on a shift path in one trial.
repair_timing's own threshold swap crashed in the global router's callback on the
routed database, so the script swaps the cells itself.

Figures from the extracted SPEF (``flow/final_report.tcl``):

========================================== ============== ==============
figure                                     before ECO     after ECO
========================================== ============== ==============
setup WNS at SS (ps)                       -7.7           +5.1
setup TNS at SS (ps)                       -22.1          0
hold WNS at SS (ps)                        +16.4          +22.6
hold WNS at FF (ps)                        +0.3           +4.8
cells swapped                              0              131
========================================== ============== ==============

The routed slice holds 76,891 standard cells with a signal pin (16.4% SLVT) and
fills its core to 57.3% with cells, taps and macros, against the floorplan's 54%:
the tree, its 2,222 balancing buffers and 4,068 hold buffers take the rest.

Left open: two leaves that also feed a clock gate (``clk_regs`` level 4 and one
footprint gate branch) stay about 50 to 80 ps early. Decaps and fillers go in after
the route, which sign-off's routing and DRC checks accepted in the first run.
