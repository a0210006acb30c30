==============================================
g19 make signoff in one go at commit 7d00277
==============================================

Run g19 is the release 1.1 run: ``make signoff SIGNOFF_THREADS=8`` in a
fresh clone of commit 7d00277 with an empty build folder and an empty
HOME, alone on the 15-core machine of run g18, started at 21:44 on
2026-12-22. It ended after 13,690 s with status 0. The clone reads as
``7d00277-dirty`` in the hand-off manifest because sign-off's ``--record``
writes ``runs/signoff.csv`` during the run; no other file changed.

Against run g18 (commit 8495eb2) the commit carries two changes:

* the top's clock tree gives every partition pin its own buffer and
  centres the buffer that drives each pair, and the top's ECO repairs
  hold to 0.11 ns (commit 6d0a9a0, record g18, section 7);
* both sign-off configurations name the kit's standard-cell views at the
  typical and fast corners (commit 1299734, record f05), where g18's
  sign-off took the platform's copies with nominal pin capacitance.

Result: SIGNOFF PASS at both levels with ``--record``, and every own check
of ``make signoff`` passes: the layer-by-layer antenna count, four-state,
trunk reports, flat timing and flat clock, utilization, scan shift,
hand-off views and the abstract check. The release bars were then run on
its layouts (section 5).

1. Partition ``tdl_path``
=========================

Every partition database is byte-identical to g18's (section 6).
``signoff run signoff/tdl_path.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=21750 die_area_um2=1.3433e+06 core_area_um2=1.2977e+06
      cell_area_um2=3.4724e+05 wire_length_um=1.303e+06 power_mw=66.399
      period_ns=8.51 setup_slack_ns=0.14031 hold_slack_ns=0.025485
      timed_endpoints=7126 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

The hold figure is lower than g18's +0.048 ns on the same layout because
sign-off now reads the kit's fast view with its pin capacitance ranges
(record f05, section 3, gave +0.0255 ns on g18's layout).

Stage times alone on the machine (s): synth 88, place 137, scan 19,
clock tree 317, routed balance 154, global route 375 (15 extra
iterations; no GRT-0273 and no GRT-0183 in any log of either level),
trunk session 191, signal session 2,225, ECO setup 41 and hold 48, ECO
signal route 1,531, antenna count round 0 646 (3 gate shapes flagged),
repair 657, round 1 553 (no gate flagged), views 20 to 26 a corner.

2. Top ``moose_tdl``
====================

Every top database through the ECO is byte-identical to probe b2's
(section 6), which ran the same top flow on g18's partition. The ECO's
hold session found 127 endpoints under the 0.11 ns margin and put in 67
hold buffers; its routed summary reads setup +0.222 ns and hold
+0.105 ns. The antenna count flagged no gate in round 0, so ``9_final``
is the ECO's database.

``signoff run signoff/moose_tdl.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=15687 die_area_um2=6.7933e+06 core_area_um2=6.6945e+06
      cell_area_um2=2.8634e+05 wire_length_um=1.8758e+06 power_mw=292.92
      period_ns=8.51 setup_slack_ns=0.26079 hold_slack_ns=0.080213
      timed_endpoints=9738 exceptions=20 excepted_endpoints=2240
      max_delays_ns=68.51
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

Stage times (s): synth 19, place 113, scan 11, clock tree 86, global route
55, trunk session 116, signal session 796, ECO setup 44 and hold 45, ECO
signal route 1,141, antenna count round 0 1,161. Sign-off's DRC at the
top took 2,070 s.

3. Own checks
=============

From g19's log::

    PASS  antenna-strict: no gate shape flagged          tdl_path 9_final.gds
    PASS  antenna-strict: no gate shape flagged          moose_tdl 9_final.gds
    FOUR-STATE PASS
    755 trunk nets, 0 with exceptions                    tdl_path
    130 trunk nets, 0 with exceptions                    moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.140 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.624 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.025 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.025 ns
    PASS  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks  min  4.158
          max  4.797  skew  0.639 (<= 0.7)  insertion  4.797 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        7296 sinks  min  1.552
          max  1.968  skew  0.416 (<= 0.7)  insertion  1.968 (<= 5.1) ns
    INFO  flat clock pclk  slow 367 sinks skew 0.180 ns; fast skew 0.069 ns
    PASS  utilization 52.1% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops                     tdl_path
    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops                    moose_tdl
    ABSTRACT PASS: tdl_path, 18 of 18 checks passed (2,418 antenna
      figures of 300 pins, largest gap 0.00005 um2)
    abstract check passed the clean views and failed every damaged copy
    handoff: tdl_path and moose_tdl written at slow, typical and fast

The flat clock and flat hold figures equal those that the flat check's
script read on probe b2's ECO database (record g18, section 7), as the
top's databases are the same. g18's two misses are closed: skew 0.639 ns
(g18 0.717 ns) and hold +0.025 ns (g18 -0.008 ns). The partition-to-
combiner path of g18's miss no longer sets the flat hold figure.

4. Worst paths
==============

=================  ========  ================================================  ==========================================
Check              Slack     Path                                              What limits it
=================  ========  ================================================  ==========================================
partition setup    +0.140    ``u_gain.ramp_shift[0]`` to                       about 40 cells of the ramp's difference
(slow, func)                 ``u_gain.gain_difference[13]``                    (7.37 ns), and the launch register's gated
                                                                               branch (clock gate 7) reaching it 0.46 ns
                                                                               after the capture's (clock gate 8)
partition hold     +0.025    ``u_crossbar.sample_line[9]`` to the scan input   a scan stitch from Q straight to SCD, with
(fast)                       ``SCD`` of ``u_fir.g_taps.product_q[7]``          the capture branch (clock gate 7) 0.18 ns
                                                                               after the launch's (clock gate 6)
top setup (slow)   +0.261    port ``tick`` to                                  the port's 3.8 ns input budget, then the
                             ``u_commit.cfg_delay[36]``                        commit's load select through five
                                                                               ``sg13g2_buf_1`` placement buffers
                                                                               (0.44 to 0.58 ns each) to its muxes
top hold (fast)    +0.080    ``u_path2`` (``out_data[64]``) to                 the 0.11 ns hold margin of the top's ECO
                             ``u_combiner.east_pair[2][18]``                   less the ranges of the kit's fast view
flat setup         +0.140    the partition's setup path, in ``u_path3``        as at the partition
flat hold          +0.025    the partition's hold path, in ``u_path3``         as at the partition
=================  ========  ================================================  ==========================================

What would be tried next, none of it run:

* Partition setup: balance the two gated branches of the ramp logic (the
  routed balance counts clock gates 7 and 8 as separate groups), or let
  the ECO's setup repair upsize the chain; the RTL is frozen.
* Partition hold and flat hold: repair hold in the partition's ECO on the
  kit's fast view with its ranges, as sign-off now reads it, rather than
  on the copy without them; the 0.05 ns margin of the flow reads
  +0.025 ns at sign-off.
* Top setup: let the setup repair replace the ``sg13g2_buf_1`` fan-out
  tree of the commit's load select with stronger buffers; the budget of
  ``tick`` is the specification's.
* Top hold: none needed; the margin was raised for the flat check.

5. Release bars
===============

From the working checkout at commit 15d4467 (the pending list emptied,
``runs/signoff.csv`` holding g19's recorded figures), with ``build/``
linked to g19's build folder, ``signoff run signoff/LEVEL.toml --release
-j 4 --out build/signoff/LEVEL_release`` was run for both levels side by
side::

    SIGNOFF PASS tdl_path: 30 passed; not applicable: frozen, rebuilt,
      levels, faults
    SIGNOFF PASS moose_tdl: 31 passed; not applicable: frozen, rebuilt,
      faults

Lock (2 of 2 items) and record (16 of 16 and 17 of 17 items) pass at
both levels, and the figures equal those of sections 1 and 2.

6. Repeat
=========

sha256 of each stage's output, first 16 digits. The partition is compared
with run g18 (commit 8495eb2, whose partition inputs are the same), the
top with probe b2 (the top flow of commit 6d0a9a0 from g18's ``5_scan``
on g18's partition, 8 threads):

=========================  ================  ================
File                       g19               g18 or b2
=========================  ================  ================
tdl_path 1_synth.v         ef847f369fe9b431  ef847f369fe9b431
tdl_path 5_scan            2111b4a03fc4965d  2111b4a03fc4965d
tdl_path 6_cts_balanced    ac92020c69496095  ac92020c69496095
tdl_path 7_global_route    6c0ec69d48205b7c  6c0ec69d48205b7c
tdl_path 8_route           c04485fe4b8fb99b  c04485fe4b8fb99b
tdl_path 9_eco             d892aaa8e59140cd  d892aaa8e59140cd
tdl_path 9_final           6d5b77fab590eb41  6d5b77fab590eb41
moose_tdl 1_synth.v        f12d801567a5fe01  f12d801567a5fe01
moose_tdl 5_scan           cd1ae386066f53fb  cd1ae386066f53fb
moose_tdl 6_cts            321a3c29e56d3a49  321a3c29e56d3a49
moose_tdl 7_global_route   4ccfd81e18af2a97  4ccfd81e18af2a97
moose_tdl 8_route          4c4f6b012cec488f  4c4f6b012cec488f
moose_tdl 9_eco            d8642fcc279c2608  d8642fcc279c2608
moose_tdl 9_final          d8642fcc279c2608  not run in b2
=========================  ================  ================

The GDS files differ (``tdl_path`` 9_final.gds 6f82350030104f82 in g19,
f7f12cac1c8858f3 in g18), since a GDS header carries the time it was
written; their databases are identical. A second clean clone of 7d00277
was not run: the top's ``9_final`` has no second copy, and the repeat
of a whole one-go run at this commit is not shown.
