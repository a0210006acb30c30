============================================
g11 make signoff in one go at commit 0877afc
============================================

Run g11 is the release 1.1 attempt: ``make signoff SIGNOFF_THREADS=8`` in a
fresh clone of commit 0877afc with an empty build folder and an empty
HOME, started at 04:32. Run g12 is ``make layouts SIGNOFF_THREADS=8`` of
the same commit in a second fresh clone, started at the same time at a
lower priority, to show that the flow repeats. Against release 1.0 the
commit holds the sorted synthesis (record s02), the partition clock tree
without clock nets across a bank (k04), g10's two fixes, the SRAM ties of
their own and the GDS antenna stage (a04), the antenna figures in the LEFs
with the top's diode rule (a03), and the antenna count in ``make signoff``.

Two earlier starts of the same attempt were stopped: one at commit a4085b3
with ``env -i``, which took ``FLOW_HOME`` away, so the partition's
extraction found no rules (``RCX-0468 Can't open extraction model file
/platforms/ihp-sg13g2/rcx_patterns.rules``), and one at a4085b3 that was
stopped in its detailed route for the flat check's fix of commit 0877afc
(record g10). Their databases up to that point had the checksums below.

1. Partition ``tdl_path``
=========================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  34        the repeatable netlist of record s02
place                  45        72 tie cells of their own, all placed under
                                 their pins
clock tree             106       4 buffers moved back, 21 bridges
routed balance         54        no GRT-0273; sinks 2.875 to 3.193 ns at
                                 slow (spread 0.317 ns), 1.090 to 1.349 ns
                                 at fast
global route           137       72 diode cells beside the address pins; 15
                                 extra iterations, no GRT-0273, 0 overflow
trunk session          82
signal session         1,034     no violation at the 14th iteration
ECO setup, hold        50        47 resized, 47 and 54 buffers
ECO signal route       933       antenna rounds of 13 and 1 nets, none left;
                                 setup +0.139 ns, hold +0.047 ns
antenna count          256       3 gate shapes over 200, one pin
antenna repair         3         stopped, see below
=====================  ========  =============================================

The antenna stage's first count flagged one pin, the input of a delay
buffer of the routed balance on a trunk::

    gate at (711.14, 436.00): clkbuf_route_balance_97/A (sg13g2_buf_4), ratio 200.4,
      Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    FLOW-ERROR: clkbuf_route_balance_97/A is on trunk clknet_3_3_0_clk_regs

The trunk runs on Metal4 and Metal5 and its driver's diffusion joins it
only above Metal4, so the gate stands alone under the trunk's Metal4 while
that layer is etched. The stage of commit 4cfe513 stops on a flagged gate
on a trunk, because a trunk must be routed again in a trunk session, which
it did not run. The run ended there with status 2, before the partition's
views, so the top was not built and neither level was signed off.

The ECO's electrical report on ``9_eco`` also shows a miss that sign-off
would have failed: ``place8953/X`` drives 9 loads against the limit of 8,
eight gates and the diode ``ANTENNA_35`` that the ECO's antenna round put
on the net.

2. Repeat
=========

Runs g11 and g12 wrote byte-identical databases and netlists at every
stage that both reached. sha256, first 16 digits:

==================  ================  =========
File                g11               g12
==================  ================  =========
1_synth.v           ef847f369fe9b431  same
2_floorplan.odb     c0f83ab70bfd8627  same
3_pdn.odb           16e210d2af345fa1  same
4_place.odb         f39d1f29d10020f9  same
5_scan.odb          2111b4a03fc4965d  same
5_scan.v            cf6c0547a02d7c22  same
6_cts.odb           37f2aec7a0a0a859  same
6_cts_balanced.odb  ac92020c69496095  same
7_global_route.odb  6c0ec69d48205b7c  same
8_route_trunks.odb  996a6d07d8c605b3  same
8_route.odb         c04485fe4b8fb99b  same
9_eco.odb           c40386725397ba39  same
==================  ================  =========

The stopped starts at a4085b3 had the same checksums through
``8_route_trunks.odb``, one of them with ``env -i`` and one without, so the
environment did not change the result either. The GDS streamed from
``9_eco`` is not compared: its header holds the time it was written. g12
was stopped after ``9_eco``, since it would have stopped at the same gate.
Neither run reached a final database, so the final databases and the top's
are not compared.

3. Fixes after the run
======================

Commit 6409dd6: the antenna stage puts the diode beside a flagged gate on a
trunk as on any other net and routes the trunk again alone, with the other
nets held, before the signal pass (``route_trunk_pass`` of
``flow/trunk_route.tcl``). The ECO withdraws a diode that its antenna round
put on a net that already drives eight gates, and leaves that net to the
buffer beside its driver. What these were seen to do is in section 4.

4. The fixes run on g11's partition
===================================

The antenna stage of commit 6409dd6 alone (``make LEVEL=tdl_path THREADS=8
antennas`` in g11's clone, from g11's ``9_eco``) counted the same pin,
placed the diode ``gds_antenna_1_1`` beside ``clkbuf_route_balance_97/A``
and routed ``clknet_3_3_0_clk_regs`` again alone, with 758 other trunks
held as blockages and the other nets' wires in place. After 47 router
iterations the trunk pass left two Metal4 spacing violations between the
trunk and held shapes at (627.3, 285.4), in the pin channel of banks 0 and
1, and the stage stopped::

    FLOW-ERROR: trunk pass left 2 violations, see build/flow/tdl_path/reports/9_antenna_trunks_1.rpt

So a trunk that must be routed again cannot always find its way among the
signal wires as they lie. The ECO's own trunk sessions route a trunk before
the signal nets around it, which this stage would have to do as well, with
every touched signal net routed again after it. That is not done, and the
trunk case stays open.

The ECO of commit ffdd8fb was run from g11's ``8_route`` in a copy of
g11's build (run g13, ``make LEVEL=tdl_path THREADS=8 gds views``, which
redid only the ECO and the antenna stage). Its first antenna round
withdrew one diode from a net at the fanout limit, and no net was left
over the router's rule, so no buffer was needed. Its routed figures were
setup +0.140 ns and hold +0.048 ns at one corner a session, with no slew,
capacitance or fanout miss. The antenna stage then counted the same trunk
gate at 200.4, and its trunk pass left the same two Metal4 spacing
violations at (627.3, 285.4), so g13 stopped there as well.
