Runs
====

Each row is one run that decided something. Records with the details sit beside
this table. Figures at SS with 5% OCV and 30 ps uncertainty; before the clock
tree the clocks are ideal.

=========================== ========= ================ ========= ========= ========= ========== ========= ============
run                         commit    stage reached    WNS (ps)  TNS (ps)  hold (ps) overflow   DRC       area (um2)
=========================== ========= ================ ========= ========= ========= ========== ========= ============
trial synthesis, slice      33bd8e4   synthesis        not timed not timed not timed not routed not routed 14,556 cells
slice placement, 20 lanes   0004e50   placement        -135.7    -30,373   +14.6     not routed not routed 28,613 core
slice placement, 16 lanes   b38651f   placement        -4.1      -4.1      +4.0 (FF) not routed not routed 28,075 core
top synthesis               cdd452b   synthesis        not timed not timed not timed not routed not routed 21,772 cells
top placement, scratch      1ce29bb   placement        -83.3     -295.5    +16.5 (SS) not routed not routed 883.8 x 455.8 die
=========================== ========= ================ ========= ========= ========= ========== ========= ============

The top placement row comes from a scratch build on a top netlist older than
cdd452b, with the placed slice's own views; its worst paths start at the single
late-reset register of the hub, which needs about 550 ps of buffers across the
die. The records beside this table are "Trial synthesis and the lane count" and
"Slice placement at 16 lanes".
