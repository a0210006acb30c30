=====================================================================
a05 A clock trunk's gate in the antenna stage
=====================================================================

Run g11's partition stopped in its GDS antenna stage on one gate of a clock
trunk. Run g13 redid g11's ECO from the same routed database and met the
same gate. This record holds the cause of the stop, the change that
followed (commit 1b65a85) and probe p1, which ran the antenna stage on g13's
database with that change.

1. The stop
===========

The count on g13's ``9_eco`` GDS names one pin::

    Antenna diode gds_antenna_1_1 beside clkbuf_route_balance_97/A on clknet_3_3_0_clk_regs (ratio 200.4)
    Trunk pass: 1 trunk nets to route, 758 held as blockages, 160 other nets held
    FLOW-ERROR: trunk pass left 2 violations, see build/flow/tdl_path/reports/9_antenna_trunks_1.rpt

Both markers lie on Metal4 inside ``clkbuf_4_6_0_clk_regs`` (a
``sg13g2_buf_8`` at (626.4, 283.5)), one of the trunk's three other pins::

    violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  net:clknet_3_3_0_clk_regs
        bbox = (627.2900, 285.4000) - (627.6400, 285.8000) on Layer Metal4

The diode was not at fault. The trunk pass routes the reopened trunk with
every other trunk held as blockages of its shapes, and the blockages were
widened by the trunk rule's spacing less the layer's minimum. That widening
is meant for the signal pass, in which the routed nets carry no rule. In
the trunk pass the routed net carries the rule itself, and the router kept
the rule's spacing from each blockage on top of the widening, so that the
spacing counted twice. Beside the buffer's output trunk no access to its
input was left.

2. The change
=============

In the trunk pass the held trunks block at their own size
(``hold_trunks``, ``flow/trunk_route.tcl``). The signal pass keeps the
widened blockages. The main route's trunk session holds no trunk, so only
the ECO's trunk session and the antenna stage see the change.

3. Probe p1
===========

Probe p1 copied g13's build and ran the antenna stage (``make antennas`` at
8 threads, with ``9_eco.odb`` taken as made) at commit 1b65a85.

The table below gives the stage's figures before and after the change.

=========================== ==================== ====================
Figure                      g13 (ffdd8fb)        p1 (1b65a85)
=========================== ==================== ====================
Flagged pins, round 0       1 (200.4)            1 (200.4)
Trunk pass markers          2, stage stopped     0 after 4 iterations
Signal pass markers         not reached          0
Router's antenna check      not reached          0 nets
Flagged gates, round 1      not reached          0
Setup / hold (slow / fast)  +0.140 / +0.048 ns   +0.140 / +0.048 ns
=========================== ==================== ====================

The rerouted trunk keeps the rule's spacing. Its nearest other trunk lies
0.56 um away on Metal4 and 0.44 um on Metal5 (rule 0.42 um on both), and
its nearest signal wire 0.42 um on Metal4, measured on ``9_antenna_1.odb``
with a short odb query of the wire segments. Its wire grew from 11 to 27
segments, since it now detours to reach the diode. The trunk report was
not run on the probe. Run g14 is the first run of the whole flow with the
change.
