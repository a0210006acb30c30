=========================================
k03 Partition clock balance on global route
=========================================

``flow/clock_balance.tcl`` (run by ``make LEVEL=tdl_path global-route``
ahead of ``flow/global_route.tcl``) balances the partition's clock tree on
globally routed wire estimates. Run on the partition built from commit
da14803 plus the flow files of commit 2e61e45, eight threads, 396 s and
650 MB.

1. Cause
========

The routed partition of run o04 had its register and SRAM clock pins spread
over 0.98 ns at slow aged, against 0.469 ns at its clock tree (run k02). A
probe on the o04 database with sign-off's slow parasitics compared each
sink's arrival at the tree (placement estimates) and routed:

* The sinks that grew most (0.50 to 0.67 ns) are the read capture registers
  behind clock gate 5 in the SRAM pin channels, on the leaves that
  ``flow/cts.tcl`` cuts (``clkbuf_leaf*``).
* On their path, the nets ``delaynet_6_clk``, ``clknet_3_4_0_g_gate[5]...``
  and ``clknet_4_9_0_g_gate[5]...`` went from 0.163, 0.115 and 0.128 pF to
  0.324, 0.218 and 0.210 pF, and their wire delays from 0.02 ns to 0.11 ns
  each.
* Routed trunk lengths against their pins' bounding box: ``delaynet_6_clk``
  1,634 um for 1,047 um, ``clknet_1_1_0_clk_regs`` 1,164 um for 281 um,
  ``delaynet_11_clk`` 1,105 um for 349 um. Capacitance per micron was 0.10 to
  0.20 fF, near the estimate, so the length is what grew.

The trunks are held to Metal4 and Metal5. The SRAM's obstructions reach
Metal4 and Metal5 runs east to west, so a trunk cannot run north or south
over a bank: it runs to the west edge or the east column and back along a
channel. The tree builder's straight-line estimate does not see that detour;
a global route does.

2. Fix
======

After the tree, the level is routed globally and every register or SRAM
clock pin earlier than the latest by more than 0.2 ns is delayed: a
``sg13g2_buf_4`` goes in front of the highest tree pin whose whole subtree is
early (registers on one leaf share one), one stage a pass, and the global
route is updated between passes. An SRAM clock pin counts 0.15 ns later than
it is, so that it stays ahead of its read capture registers. New nets that
drive buffers only take the trunk rule. The database is then routed afresh
by the global-route stage. A resizer repair in the balancing session stopped
with EST-0104 (inconsistent parasitics state), hence the session of its own;
the resizer's ``insert_buffer`` stopped on a division by zero in the
placer (SIGFPE in ``dpl::Opendp::pointOffMacro``) for a single load, so the
buffers are put in by database edits.

3. Figures
==========

Global-route estimates, registers and SRAM clock pins (1,468 sinks), from
``reports/6_balance_before.rpt`` and ``6_balance_after.rpt``:

======================  ==================  ==================
Corner                  Before (ns)         After (ns)
======================  ==================  ==================
slow_1p08V_125C_aged    1.906 to 2.711      2.451 to 2.809
                        spread 0.805        spread 0.358
fast_1p32V_m40C         0.749 to 1.169      0.966 to 1.342
                        spread 0.419        spread 0.376
======================  ==================  ==================

Eight passes put in 202 buffers (13, 17, 18, 39, 9, 3, 70 and 33). The aim
moved from 2.663 to 2.759 ns in the last two passes, as legalisation and the
updated routes made a few late sinks later; the pass limit of eight ended
the loop. Setup on the same estimates: -0.916 ns before, -0.912 ns after;
hold at fast: -0.075 ns before, -0.132 ns after (both before the
global-route stage's repair).

The fast corner's spread moved little: the delays were matched at the slow
corner, and the buffers' delay scales differently from the wires' between
corners. The routed and signed-off figures are in the record of the
partition's sign-off run.
