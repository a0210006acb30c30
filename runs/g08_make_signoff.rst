============================================
g08 make signoff at commit 5aa143e (stopped)
============================================

Run g08 is ``make signoff SIGNOFF_THREADS=12``, started at 22:07 in a fresh
clone of commit 5aa143e with an empty build folder
(``/var/cache/moose-tdl/g8_build``). It stopped after 10 minutes in the
partition's global-route stage (72 diode cells beside the address pins had
been placed), in the first global route, during its extra iterations to
remove overflow::

    [INFO GRT-0102] Start extra iteration 34/100
    [ERROR GRT-0183] Net clknet_4_1_0_g_gate\[5\].u_gate.gated_clk: heap
      underflow during 3D maze routing.
    Error: global_route.tcl, 192 GRT-0183

The net is a clock net below a clock gate, which carries the trunk rule
(double width and spacing, Metal4 and Metal5 only) from the tree stage.
The partition's settings and scripts were those of run g07, whose global
route ended with no overflow; only synthesis, which does not repeat exactly
(README), can have given g08 another netlist. No workaround was tried: the
same flow was run again as run g09 (commit f84a3dd, whose later commits
change records and documents only), and passed.
