=============================================
g20 make signoff again at commit 7d00277
=============================================

Run g20 repeats run g19, the release 1.1 run: ``make signoff
SIGNOFF_THREADS=8`` in a second fresh clone of commit 7d00277, with an
empty build folder (``/var/cache/moose-tdl/g20_build``) and an empty
HOME, on the machine of run g19, started at 02:44 on 2026-12-23. It ended
after 15,966 s with status 0. Probe h01 (4 threads) ran beside it for its
first 9,000 s or so, which accounts for the longer time (g19: 13,690 s
alone). As in g19 the clone reads as ``7d00277-dirty`` in the hand-off
manifest, since sign-off's ``--record`` writes ``runs/signoff.csv``; the
file it wrote equals the one committed from g19, figure for figure.

Result: SIGNOFF PASS at both levels with ``--record``, every own check of
``make signoff`` passing, and every netlist, database, DEF, SPEF, GDS,
LEF and Liberty file of both levels and of both hand-off folders
byte-identical to g19's (section 3).

1. Sign-off
===========

From g20's log::

    tdl_path  figures: synth_cells=21750 cell_area_um2=3.4724e+05
      wire_length_um=1.303e+06 power_mw=66.399 period_ns=8.51
      setup_slack_ns=0.14031 hold_slack_ns=0.025485 timed_endpoints=7126
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record
    moose_tdl figures: synth_cells=15687 cell_area_um2=2.8634e+05
      wire_length_um=1.8758e+06 power_mw=292.92 period_ns=8.51
      setup_slack_ns=0.26079 hold_slack_ns=0.080213 timed_endpoints=9738
      exceptions=20 excepted_endpoints=2240
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

Every figure equals g19's (record g19, sections 1 and 2).

2. Own checks
=============

From g20's log, the same lines as g19's::

    PASS  antenna-strict: no gate shape flagged          tdl_path 9_final.gds
    PASS  antenna-strict: no gate shape flagged          moose_tdl 9_final.gds
    FOUR-STATE PASS
    755 trunk nets, 0 with exceptions                    tdl_path
    130 trunk nets, 0 with exceptions                    moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.140 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.624 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.025 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.025 ns
    PASS  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks
          skew  0.639 (<= 0.7)  insertion  4.797 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        7296 sinks
          skew  0.416 (<= 0.7)  insertion  1.968 (<= 5.1) ns
    PASS  utilization 52.1% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops                     tdl_path
    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops                    moose_tdl
    ABSTRACT PASS: tdl_path, 18 of 18 checks passed
    abstract check passed the clean views and failed every damaged copy

The log's FAIL lines are those of g19 and are expected: the partition's
antenna count before its repair round (3 gate shapes, cleared in round
1) and the five damaged copies of the abstract check's bad-input cases.
The partition's global route ran 15 extra iterations, and no log of
either level holds GRT-0273 or GRT-0183.

3. Repeat
=========

``python3 scripts/stage_sums.py write`` on each build folder, then
``compare`` on the two lists (commit 0b1a848's script; a SPEF's
``*DATE`` line and a GDS's write times are left out of the sums)::

    stage_sums: PASS, 123 of 123 files identical

The 123 files are 67 of the partition (``build/flow/tdl_path`` and
``build/handoff/tdl_path``), 54 of the top and 2 of the flat check's
run-time views. sha256 of some of them, first 16 digits (the same in both
runs):

=========================  ================
File                       g19 and g20
=========================  ================
tdl_path 1_synth.v         ef847f369fe9b431
tdl_path 5_scan            2111b4a03fc4965d
tdl_path 6_cts_balanced    ac92020c69496095
tdl_path 7_global_route    6c0ec69d48205b7c
tdl_path 8_route           c04485fe4b8fb99b
tdl_path 9_eco             d892aaa8e59140cd
tdl_path 9_final           6d5b77fab590eb41
tdl_path 9_final.gds       1de219036df816c5
tdl_path.lef (hand-off)    4b0b2e7f9727a1f8
moose_tdl 1_synth.v        f12d801567a5fe01
moose_tdl 5_scan           cd1ae386066f53fb
moose_tdl 6_cts            321a3c29e56d3a49
moose_tdl 7_global_route   4ccfd81e18af2a97
moose_tdl 8_route          4c4f6b012cec488f
moose_tdl 9_eco            d8642fcc279c2608
moose_tdl 9_final          d8642fcc279c2608
moose_tdl 9_final.gds      77cb6d636ee4fe68
moose_tdl.lef (hand-off)   2ef04522e5477709
=========================  ================

The GDS sums leave the write times out, so they are not the sums of the
files as written (record g19 gave 6f82350030104f82 for the partition's
GDS, written with its time). Run with the same script, g18's partition
files and hand-off files are identical to g19's too (all 67), and its top
differs from ``6_cts`` on, as commit 6d0a9a0 changed the top's tree.

Stage times of g20 (s), partly beside probe h01: partition synth 81,
place 110, clock tree 265, routed balance 114, global route 323, trunk
session 183, signal session 2,375, ECO signal route 2,079, antenna count
round 0 581, repair 692, round 1 652; top signal session 828, ECO signal
route 1,228, antenna count round 0 1,529.
