==============================================
g16 make signoff in one go at commit 9cd7c99
==============================================

Run g16 is the release 1.1 attempt: ``make signoff SIGNOFF_THREADS=8`` in a
fresh clone of commit 9cd7c99 with an empty build folder and an empty
HOME, started at 09:39. Run g17 is the same command in a second fresh clone
of the same commit, started at the same time on the same machine, to show
that the flow repeats. Both ran side by side at 8 threads each, so the
stage times below are longer than those of a run alone (g14's partition
signal session took 1,148 s, g16's 2,913 s). g16 ended after 16,230 s with
status 2.

Result: SIGNOFF PASS at both levels with ``--record``, the antenna count
clean on both levels' GDS, and one own check failed: the flat clock skew at
slow is 0.723 ns against 0.7 ns. Release 1.1 is not made. Run g17 gave the
same result and the same databases (section 5).

This record also holds what is known of run g14 (section 6) and probe q1
on the clock nets' overflow (section 7).

1. Partition ``tdl_path``
=========================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  77        21,750 cells
place, scan            122
clock tree             238
routed balance         125       no GRT-0273
global route           327       no GRT-0273; 15 extra iterations, 0
                                 overflow
trunk session          293
signal session         2,913
ECO setup, hold        92
ECO signal route       2,291     setup +0.140 ns, hold +0.048 ns
antenna count, round 0 512       3 gate shapes at 200.4, one pin:
                                 ``clkbuf_route_balance_97/A`` on the trunk
                                 ``clknet_3_3_0_clk_regs``
antenna repair         824       diode ``gds_antenna_1_1`` beside it; the
                                 trunk routed again alone with 758 trunks
                                 held, then the signal pass
antenna count, round 1 460       no gate shape flagged
views                  60        three corners, one session each
=====================  ========  =============================================

``signoff run signoff/tdl_path.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=21750 die_area_um2=1.3433e+06 core_area_um2=1.2977e+06
      cell_area_um2=3.4724e+05 wire_length_um=1.303e+06 power_mw=65.969
      period_ns=8.51 setup_slack_ns=0.14031 hold_slack_ns=0.047994
      timed_endpoints=7126 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

2. Top ``moose_tdl``
====================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  26        15,687 cells
place, scan            164
clock tree             126       one chain buffer in front of ``u_path1``'s
                                 clock pin (section 4)
global route           75        no GRT-0273; 4 extra iterations, 0 overflow
trunk session          231
signal session         1,367
ECO setup, hold        82
ECO signal route       1,177
antenna count, round 0 1,039     2 gate shapes (``place6375/A`` in g14, at
                                 200.1)
antenna repair         317
antenna count, round 1 955       no gate shape flagged
=====================  ========  =============================================

``signoff run signoff/moose_tdl.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=15687 die_area_um2=6.7933e+06 core_area_um2=6.6945e+06
      cell_area_um2=2.8511e+05 wire_length_um=1.8773e+06 power_mw=290.83
      period_ns=8.51 setup_slack_ns=0.45261 hold_slack_ns=0.05878
      timed_endpoints=9738 exceptions=20 excepted_endpoints=2240
      max_delays_ns=68.51
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

3. Own checks
=============

From g16's log::

    PASS  antenna-strict: no gate shape flagged          tdl_path 9_final.gds
    PASS  antenna-strict: no gate shape flagged          moose_tdl 9_final.gds
    FOUR-STATE PASS
    755 trunk nets, 0 with exceptions (rule and routing from wires)   tdl_path
    131 trunk nets, 0 with exceptions (rule and routing from wires)   moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.140 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.588 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.007 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.007 ns
    FAIL  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks  min  4.111
          max  4.834  skew  0.723 (<= 0.7)  insertion  4.834 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        7296 sinks  min  1.532
          max  1.968  skew  0.436 (<= 0.7)  insertion  1.968 (<= 5.1) ns
    PASS  utilization 52.1% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed

The own checks that the Makefile ran in the recipe of ``own-checks`` (scan
shift simulation of both levels, hand-off views of both levels, the
abstract check and its damaged-view cases) did not run in g16: their
recipe waits for every prerequisite, and ``make -k`` skips it when one
fails. Commit after 9cd7c99 makes them prerequisites of their own, so that
a failed check no longer hides the others. They were run by hand on g16's
build after the run; their results are in section 3.1.

3.1 The skipped checks, run by hand on g16's build
---------------------------------------------------

``make LEVEL=tdl_path THREADS=4 scan-sim``, the same for ``moose_tdl`` with
``PARTITION_STAGE=views``, ``make LEVEL=tdl_path handoff abstract-check
test-abstract-check`` and ``make LEVEL=moose_tdl handoff`` in g16's clone,
after the run. They are not part of the one-go run::

    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops, patterns zeros, ones,
      alternating, reset-zeros, random                               tdl_path
    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops, same patterns       moose_tdl
    ABSTRACT PASS: tdl_path, 18 of 18 checks passed (the antenna figures
      among them: 2418 figures of 300 pins, largest gap 0.00005 um2)
    abstract check passed the clean views and failed every damaged copy
    handoff: moose_tdl written at slow, typical and fast

4. The flat clock miss
======================

Correction (record g18, section 4): the partition spread quoted below,
2.875 to 3.193 ns, is the partition's routed balance on global-route
estimates, not a timed figure. Timed flat, each partition's own sinks
spread about 0.58 ns at slow, so the pins differed by about 0.14 ns, not
by 0.405 ns or more, and the chain buffer was not the main cause.

The earliest and latest core clock sinks of the flat check at slow are in
two different partitions::

    clk        4.111  u_path2/u_bank1.u_macro/B_CLK
    clk        4.834  u_path1/bank_capture[61]$_DFF_P_/CLK

The partition's own sinks spread 2.875 to 3.193 ns at slow (its routed
balance), so the top's clock reaches ``u_path1``'s clock pin at least
0.405 ns after ``u_path2``'s. A trace of the routed top (odb query of the
drivers from each partition's clock pin back to the port) gives the same
path for all four pins but one cell:

====== =============================================================
Pin    Drivers from the pin back to ``clk``
====== =============================================================
u_path0 ``clkbuf_u_path0_pin`` (buf_8) <- ``clkbuf_1_0_4_clk`` (buf_16,
        984 um of wire) <- four buf_8 stages <- ``clkbuf_0_clk``
u_path1 ``clkbuf_u_path1_pin`` (buf_8) <- **``clkbuf_u_path1_delay``
        (buf_2, 19.5 um)** <- ``clkbuf_1_0_4_clk`` (buf_16) <- the same
u_path2 ``clkbuf_u_path2_pin`` (buf_8) <- ``clkbuf_1_1_4_clk`` (buf_16,
        1,239 um of wire) <- four buf_8 stages <- ``clkbuf_0_clk``
u_path3 as u_path2
====== =============================================================

The chain buffer comes from the top's clock tree stage
(``flow/cts_top.tcl``), which brings the middle of each partition's flat
range to the middle of the core registers' range::

    Balance pass 1: core registers 4.106 ns, partition centres 3.915 to 4.037 ns, 1 chain buffers
    Balance pass 2: core registers 4.106 ns, partition centres 4.021 to 4.170 ns, 0 chain buffers

Only ``u_path1`` was early by more than half a chain stage, so it alone
got a buffer, which took it from the earliest of the four partitions to
the latest, 0.13 ns after the others on placement estimates. On the routed
top at slow the buffer, driven by a buf_16 at the end of 984 um of wire,
costs more than its placement estimate: the four pins spread by at least
0.405 ns. The stage aims each partition at the core registers alone and
does not look at where the other partitions lie, so one chain can widen
the flat spread that it is meant to narrow.

Next to try (not done): aim each partition's chain at the latest of the
other partitions' centres and the registers' middle, whichever is earlier,
and skip a chain that would carry a partition past the latest centre; and
size the chain from routed estimates (the stage runs before global
routing). The top must then be laid out again.

5. Repeat
=========

g16 and g17 wrote byte-identical netlists and databases at every stage of
both levels. sha256, first 16 digits:

======================  ================  ================
File                    g16               g17
======================  ================  ================
tdl_path 1_synth.v      ef847f369fe9b431  same
tdl_path 6_cts_balanced ac92020c69496095  same
tdl_path 7_global_route 6c0ec69d48205b7c  same
tdl_path 8_route        c04485fe4b8fb99b  same
tdl_path 9_eco          d892aaa8e59140cd  same
tdl_path 9_final        6d5b77fab590eb41  same
moose_tdl 1_synth.v     f12d801567a5fe01  same
moose_tdl 7_global_route 60718bc4e42b07df same
moose_tdl 8_route       1d121a6921ac3d1d  same
moose_tdl 9_eco         3e436c5ed2214172  same
moose_tdl 9_final       cdfb2f83d2cf39ce  same
======================  ================  ================

Every other partition database (``2_floorplan`` to ``9_eco_setup``) was
compared as well and is the same in both. The partition's checksums up to
``8_route`` are those of runs g11 and g12 (an earlier commit whose changes
lie after the signal route). g17's sign-off figures and own checks are
those of g16, the flat clock miss included.

6. Worst paths
==============

From g16's sign-off reports (``build/signoff/LEVEL/timing``) and the flat
check's reports (``build/flow/checks/flat``), group ``clk``:

=========== ====== ======== ====================================== ======================================
Level       Check  Slack    Start                                  End
=========== ====== ======== ====================================== ======================================
tdl_path    setup  +0.140   ``u_gain.ramp_shift[0]``               ``u_gain.gain_difference[13]``
tdl_path    hold   +0.048   ``u_crossbar.sample_line[9]``          ``u_fir.g_taps.product_q[7]``
moose_tdl   setup  +0.453   input ``tick``                         ``u_commit.cfg_fraction[1]``
moose_tdl   hold   +0.059   ``u_path2`` (partition output)         ``u_combiner.east_pair[0][0]``
flat        setup  +0.140   ``u_path3/u_gain.ramp_shift[0]``       ``u_path3/u_gain.gain_difference[13]``
flat        hold   +0.007   ``u_path2/u_gain.out_data[16]``        ``u_combiner.east_pair[0][0]``
=========== ====== ======== ====================================== ======================================

What limits them and what would be tried next:

- Partition setup: the gain ramp's shift and difference, about 35 logic
  levels in one cycle (in g14's report of the same slack: data arrival
  10.496 ns, launch clock 3.129 ns through the tree of clock gate 7 and a
  column bridge). Next:
  a synthesis mapping of that cone for delay, or useful skew on its
  capture registers; the RTL is frozen.
- Partition hold: a crossbar register into a FIR product register, held to
  the ECO's hold target; its slack is the repair margin itself.
- Top setup: the ``tick`` input's budget into the commit registers, which
  the top repairs to its 0.2 ns margin (specification, section 11.1).
- Top and flat hold: a partition output into the combiner's first
  register. The flat check finds it 52 ps tighter than the top, which
  times the partition through its Liberty view; the difference was not
  traced. ``u_path2`` holds the earliest sink of the flat check (section
  4). Next: trace the launch clock of both reports, after the top's tree
  is balanced again.
- Flat setup: the partition's own path; the flat check adds nothing to it.

7. Run g14 and probe q1
=======================

Run g14 (commit 1b65a85, the same flow as g16 but for the pending list)
ran ``make signoff`` in one go on the machine that was replaced. Its
partition databases were those of g16 through ``9_eco``; its partition
sign-off failed only because the pending list still held two rows,
``tdl_path:clocks`` and ``tdl_path:electrical``, under which nothing
failed, and sign-off fails such a row. Commit 9cd7c99 emptied the list.
The top's results of g14 were not read before that machine and its
build folder were lost.

Probe q1 looked for the clock nets' extra iterations in the partition's
global route on g14's ``6_cts_balanced``. At iteration 5 of the extra
iterations, 231 edges overflowed; about 160 carried signal nets only, over
bank 3, where the capacity is 0. The clock net ``clknet_3_5_0_g_gate[7]``
crossed 31 of them at x = 446 um, and five clock nets were among 17 nets on
the west strip (x 0 to 9.6 um, y 813 to 1,022 um; capacity 21, use 22). At
iteration 10 two edges of ``clknet_1_0_0_clk`` and one leaf remained, at
iteration 15 one leaf edge. The column beside bank 3 carries the traffic
from channels 1 and 3 to the band, and the tree of clock gate 7 is rooted
in channel 3 (its gate at (469, 803)) with loads in the band's west part
and in the column. The probe staggered the column bridges over six lanes
14.4 um apart: the clock nets then stayed in the extra iterations until
iteration 30, against 15, so the change was not kept. The clock nets'
extra iterations stay open.
