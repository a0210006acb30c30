=============================
r02 Top clock tree and route
=============================

The top ``moose_tdl`` was built with ``make LEVEL=moose_tdl
PARTITION_STAGE=views gds`` on the partition's routed views
(``build/flow/tdl_path/9_views``). Synthesis, placement and the clock tree
ran with the views of the partition's first ECO (run o01). Those views have
the same LEF as the final ones, and Liberty arcs that differ by the
partition's last ECO, so the top was not placed again when they changed.
Global route, detailed route and the ECO ran on the final views.

1. Clock tree
=============

``flow/cts_top.tcl`` builds the core tree with the trunk rule of the
partition and balances the top's registers against the partitions' clock
pins plus their internal latency, taken from the partition's sink report
(2.109 to 2.468 ns at slow aged, 0.834 to 1.017 ns at fast). The builder
reads the macros' ``max_clock_tree_path`` arcs, which the stage sets to the
mean internal latency in run-time copies of the views. The stage's own
report after repair::

    slow_1p08V_125C_aged   max  WNS    0.055  TNS      0.000
    fast_1p32V_m40C        min  WNS    0.050  TNS      0.000
    clk core registers and partition sinks, flat   3.443 .. 3.825 ns slow (spread 0.383)
                                                   1.353 .. 1.559 ns fast (spread 0.205)

These flat figures are the stage's estimate at placement parasitics, with
the partitions' internal latency added as fixed offsets. The flat check of
run f01 measures them on the extracted layout.

2. Route
========

Global route placed 1,389 ``sg13g2_antennanp`` diodes beside the partition
pins and the gates that the partitions drive, and routed without overflow
(25% of the routing resources used). Setup read -0.207 ns before repair and
+0.214 ns after it, hold 0.000 ns. Detailed routing took 1,210 s and ended
clean in five iterations (10,110, 1,512, 1,295, 14 and 0 violations).

On the routed top, with capacitance scaled by 1.12 at slow and 0.88 at fast
as sign-off scales it, setup read +0.397 ns and hold -0.054 ns, and 122 pins
were over a slew or capacitance limit. The ECO stage repairs these and routes
the top again from fresh global routes. Its first run stopped in its last
steps, after routing, on ``invalid command name "-verbose"``. The same steps
passed when run alone on the routed top; they were rewritten in the form
that the other stages use, and the ECO was run again.
