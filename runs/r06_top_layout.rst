=========================================
r06 Top layout at the frozen outline
=========================================

The top was built from synthesis to its ECO stage on the routed views of the
o05 partition (``PARTITION_STAGE=views``), with the flow of commit 2e61e45
and the partition LEF's opened clock pin of commit 90204ed: floorplan to
global route at five threads, route and ECO at eight and six. It has no whole
sign-off run; section 3 gives the sign-off timing checks that were run.

1. Stages
=========

===============  ===============================================  =========  =========
Stage            Parasitics                                       Setup      Hold
===============  ===============================================  =========  =========
clock tree       estimated, both corners loaded                   +0.138 ns  +0.052 ns
global route     global-route estimate, after repair              +0.155 ns  +0.051 ns
route            extracted in the route session                   +1.370 ns  -0.112 ns
before ECO       extracted as sign-off does, one corner loaded    +0.289 ns  +0.030 ns
===============  ===============================================  =========  =========

* Clock tree: the flat estimate over the top's registers and each partition's
  sinks (the partition latency taken from the routed views) is 3.300 to
  3.884 ns at slow (spread 0.585 ns) and 1.279 to 1.629 ns at fast (0.350
  ns); the four partition clock pins are reached at 1.186 to 1.332 ns at
  slow.
* Global route: no overflow (27.9% of the tracks used).
* Trunk session: 216 trunk nets routed alone in 139 s with no violation; one
  trunk took a diode and was routed again.
* Signal session: 1,500 s, one marker left: a spacing error of the trunk to
  ``u_path2``'s clock pin with itself, where the held trunk, read back at
  default width under its outline patches, ends on the pin. The trunk
  session had routed the same wire without a violation; the marker is counted
  apart (``flow/trunk_route.tcl``, ``outline_artefacts``) and the top's DRC at
  sign-off is what judges it.
* ECO, setup step at slow: 63 slew violations, 44 cells resized and 18
  buffers put in, no setup violation; hold step at fast: 24 endpoints, 12
  hold buffers.

2. Findings on the way
======================

* A trial route on the views of run o04, before the LEF change, ended after
  64 iterations with 8 Metal4 spacing markers, two at each partition's clock
  pin: the partition's LEF obstructed Metal4 over its whole outline, pin
  included, and the double-width trunk wire overhangs the 0.2 um pin. The
  partition's LEF now opens the obstruction beside its clock pin by the
  rule's width and spacing (``flow/abstract.tcl``, ``open_clock_pins``).
* The first ECO run's antenna round left 23 markers, all on held trunks
  alone. That run then stopped in its last lines, on a script that had been
  edited while it ran, and wrote no database; the ECO was run again.
* In that antenna round, two trunks (``clknet_5_18_0_clk_regs`` and
  ``clknet_5_18_1_clk_regs``) took diodes and were routed with the signal
  nets, so the top's trunk rule may fail on them.

3. ECO and sign-off's timing checks
===================================

The ECO (commit 90204ed, six threads) ended with no electrical violator and,
with one corner loaded, setup +0.302 ns at slow and hold +0.035 ns at fast
(+0.289 and +0.052 ns with both loaded). Its signal routes left only markers
on held trunks alone (16 after the repair, 23 after the antenna round, on
``clknet_1_1_4_clk``, ``clknet_5_20_1_clk_regs`` and ``net6932``). The
database was streamed with the o05 partition's GDS.

``signoff run signoff/moose_tdl.toml --only slack,electrical,clocks -j 10``
was run on it (not whole, not recorded):

==========  ==============================================================
Check       Finding
==========  ==============================================================
slack       39 of 39 items pass: setup +0.302 ns, hold +0.068 ns
clocks      16 of 16 items pass
electrical  every item passes, port buffers included; the pending row on
            port buffers no longer fails (removed)
==========  ==============================================================

The ECO's setup figure agrees with sign-off's within 1 ps; its hold figure
is 33 ps below sign-off's, as in the partition's run o05 (23 ps).

4. Not done
===========

The top's whole sign-off run (DRC, LVS, IR, the levels check and the rest)
was not made in this session, so the top's DRC, LVS and trunk report stand
unmeasured. The partition views under the top are those of run o05, which
does not pass.
