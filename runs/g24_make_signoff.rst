================================================
g24 make signoff in one go at commit f3dc0b5
================================================

Run g24 is ``make signoff SIGNOFF_THREADS=8`` in a fresh clone of commit
f3dc0b5 with an empty build folder (``/var/cache/moose-tdl/g24_build``)
and an empty HOME, on the machine of run g22. It started at 23:32 on
2026-12-23 and ended after 13,497 s with status 0. Probe p3 (record
x02, section 5) ran beside it until 01:40. The clone reads as
``f3dc0b5-dirty`` in the hand-off manifest because sign-off's
``--record`` writes ``runs/signoff.csv`` during the run.

Against run g22 (commit c63db68) the commit carries two changes to the
top's trunk session, both in ``flow/trunk_route.tcl`` (record x02):

* Metal4 and Metal5 are blocked along each partition's pin row while the
  trunks route, open over the partition's clock pin (commit 04cf33c);
* the landing on a partition clock pin starts at the partition's edge, so
  that it leaves no notch under the M4.b rule beside the pin (commit
  f3dc0b5).

Result: SIGNOFF PASS at both levels with ``--record``, and every own
check of ``make signoff`` passes. A make started by hand in the run's
build folder during the top's sign-off overwrote some of the top's
earlier stage files; what it touched and what was done is in section 4.

1. Partition ``tdl_path``
=========================

``signoff run signoff/tdl_path.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=21750 die_area_um2=1.3433e+06 core_area_um2=1.2977e+06
      cell_area_um2=3.4647e+05 wire_length_um=1.3017e+06 power_mw=66.174
      period_ns=8.51 setup_slack_ns=0.1411 hold_slack_ns=0.022167
      timed_endpoints=7126 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

These are g22's figures; the trunk session's changes do nothing at the
partition. Stage times (s): synth 75, place 114, scan 19, clock tree 279,
routed balance 114, global route 448, trunk session 228, signal session
2,216, ECO setup 43 and hold 77, ECO signal route 1,463, antenna count
round 0 534 (no gate flagged, so ``9_final`` is the ECO's database).

2. Top ``moose_tdl``
====================

The trunk session landed the four trunks into the partition clock pins
from the partition's edge, and the signal session ended with 0
violations. The ECO's hold session found 146 endpoints under its margin
and put in 12 hold buffers; its trunk session found every trunk routed,
and its signal pass and three antenna rounds ended with 0 violations. The
GDS stage's count flagged no gate (1,289 s). The top's ``9_final`` DEF and
netlist are byte-identical to probe p3's.

``signoff run signoff/moose_tdl.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=15687 die_area_um2=6.7933e+06 core_area_um2=6.6945e+06
      cell_area_um2=2.882e+05 wire_length_um=1.8958e+06 power_mw=292.29
      period_ns=8.51 setup_slack_ns=0.28997 hold_slack_ns=0.072574
      timed_endpoints=9738 exceptions=20 excepted_endpoints=2240
      max_delays_ns=68.51
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

3. Own checks
=============

From g24's log::

    PASS  antenna-strict: no gate shape flagged          tdl_path 9_final.gds
    PASS  antenna-strict: no gate shape flagged          moose_tdl 9_final.gds
    FOUR-STATE PASS
    port clk: 728 trunk nets, 0 with exceptions          tdl_path
    port clk: 160 trunk nets, 0 with exceptions          moose_tdl
    port pclk: 59 trunk nets, 0 with exceptions          moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.141 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.356 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.028 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.028 ns
    PASS  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks  min  4.177
          max  4.731  skew  0.554 (<= 0.7)  insertion  4.731 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        7296 sinks  min  1.604
          max  1.943  skew  0.339 (<= 0.7)  insertion  1.943 (<= 5.1) ns
    PASS  utilization 52.0% (target 52%, pass from 50% to 54%)
    every bad input of make test-checks failed as it must, among them
      pclk_trunk_metal3 and pclk_trunk_width
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops                     tdl_path
    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops                    moose_tdl
    abstract check passed the clean views and failed every damaged copy
    handoff: tdl_path and moose_tdl written at slow, typical and fast

The hand-off folder of the top holds ``moose_tdl_trunks.rpt`` with both
trees (clk 160, pclk 59, no exception), written at the end of the run.
The worst paths of release 1.1 (record g19, section 4) were not read again
on these layouts.

4. A make by hand in the run's build folder
===========================================

At 02:35, while the top's sign-off was running, ``make LEVEL=moose_tdl
build/flow/moose_tdl/9_final.png`` was started by hand in g24's clone to
draw the top's picture. Without ``PARTITION_STAGE=views`` the top takes
the partition's placement views, which did not exist, so make wrote them
(``build/flow/tdl_path/5_abstract``) and laid out the top again over the
run's files, from ``2_floorplan`` to ``8_route_trunks`` (with their logs
and reports), before it was stopped in the signal session. ``1_synth.v``,
``8_route.odb``, the ECO's databases and every ``9_final`` file (database,
DEF, netlist, SPEF, GDS), which the top's sign-off and the flat checks
read, were written at 02:21 and not touched; nor was any file of the
partition's stages or views.

The overwritten stage files ``2_floorplan`` to ``7_global_route`` were
then deleted and made again with the run's settings (``LEVEL=moose_tdl
THREADS=8 PARTITION_STAGE=views``), from 02:53 to 02:58. Each came out
byte-identical to the same file of run g22 (kept in probe p3's copy),
whose top stages were made by the same flow files from the same partition,
and g24's top ``9_final`` DEF and netlist are byte-identical to p3's, which
was routed from g22's global route. ``8_route_trunks.odb`` was deleted and
not made again; no check reads it. The global route's log made again has
g22's text apart from times, with no GRT-0273 or GRT-0183, as did the
log that it replaced.

The own checks that read those files are the top's scan shift simulation
(``5_scan.v`` and the chain report), which ran after the files were made
again, and the top's trunk report, which reads the global route's log for
dropped rules (GRT-0273) and ran at 02:58:23 while that log was being
written again. Every trunk net at the top has a routed wire, and the
report judges such a net by its wire alone, so the log changes no verdict;
but that report did not read a finished log.

The trunk report was therefore run again by hand at the end, with the
finished log, outside the run's folders: its text is identical to the
run's report (``port clk: 160 trunk nets, 0 with exceptions``, ``port
pclk: 59 trunk nets, 0 with exceptions``).

5. What stays open
==================

* The release bars were not run on g24's layouts, and no tag marks them.
* The partition is g22's, not g19's (record g22): on this machine the same
  flow gives another partition clock tree. The cause was not looked for.
* Every ECO or metal-change script of the flow is used by this layout; the
  tree holds none that it no longer needs.
