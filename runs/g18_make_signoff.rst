==============================================
g18 make signoff in one go at commit 8495eb2
==============================================

Run g18 is the second release 1.1 attempt: ``make signoff
SIGNOFF_THREADS=8`` in a fresh clone of commit 8495eb2 with an empty build
folder and an empty HOME, alone on a new 15-core machine, started at 15:48.
It ended after 13,225 s with status 2. No repeat clone ran beside it.

Commit 8495eb2 changes only the top's clock tree stage
(``flow/cts_top.tcl``): a partition's delay chain aims at the earlier of
the core registers' middle and the latest other partition, and a trial
stage longer than its gap is taken out again (record g16, section 4).

Result: SIGNOFF PASS at both levels with ``--record``; the antenna count is
clean on both levels' GDS; the scan shift, hand-off, abstract and four-state
checks pass. Two own checks fail: the flat clock skew at slow is 0.717 ns
against 0.7 ns, and the flat hold slack is -0.008 ns on one endpoint.
Release 1.1 is not made.

1. Partition ``tdl_path``
=========================

Every partition database is byte-identical to g16's and g17's (section 5),
so the partition's figures are those of g16: ``signoff run
signoff/tdl_path.toml -j 4 --record`` gives::

    figures: synth_cells=21750 die_area_um2=1.3433e+06 cell_area_um2=3.4724e+05
      power_mw=65.969 period_ns=8.51 setup_slack_ns=0.14031
      hold_slack_ns=0.047994 timed_endpoints=7126
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

Stage times alone on the machine (s): synth 64, place 128, scan 16, clock
tree 302, routed balance 143, global route 327 (15 extra iterations, no
GRT-0273 or GRT-0183), trunk session 204, signal session 2,430, ECO setup
45 and hold 53, ECO signal route 1,738, antenna count round 0 502, repair
628, round 1 543 (no gate flagged), views 20 a corner.

2. Top ``moose_tdl``
====================

The tree stage's balance loop found the partition centres 3.915 to
4.037 ns and the registers' middle at 4.106 ns on placement estimates, as
in g16, and this time put in no chain buffer::

    Balance pass 1: core registers 4.106 ns, partition centres 3.915 to 4.037 ns,
      0 chain buffers, 0 trial stages withdrawn

Stage times (s): synth 24, place 100, scan 8, clock tree 99, global route
61 (4 extra iterations), trunk session 119, signal session 733, ECO 89 and
signal route 794, antenna count round 0 1,065 (no gate flagged, so no
repair round).

``signoff run signoff/moose_tdl.toml -j 4 --record``::

    figures: synth_cells=15687 die_area_um2=6.7933e+06 cell_area_um2=2.8512e+05
      wire_length_um=1.8819e+06 power_mw=290.75 period_ns=8.51
      setup_slack_ns=0.32249 hold_slack_ns=0.047186 timed_endpoints=9738
      exceptions=20 excepted_endpoints=2240
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

3. Own checks
=============

From g18's log::

    PASS  antenna-strict: no gate shape flagged          tdl_path 9_final.gds
    PASS  antenna-strict: no gate shape flagged          moose_tdl 9_final.gds
    FOUR-STATE PASS
    755 trunk nets, 0 with exceptions                    tdl_path
    128 trunk nets, 0 with exceptions                    moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.140 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.614 ns
    FAIL  flat hold  func  fast_1p32V_m40C      WNS   -0.008 ns  1 violating
    FAIL  flat hold  shift fast_1p32V_m40C      WNS   -0.008 ns  1 violating
    FAIL  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks  min  3.986
          max  4.703  skew  0.717 (<= 0.7)  insertion  4.703 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        7296 sinks  min  1.529
          max  1.937  skew  0.408 (<= 0.7)  insertion  1.937 (<= 5.1) ns
    PASS  utilization 52.1% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops                     tdl_path
    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops                    moose_tdl
    ABSTRACT PASS: tdl_path, 18 of 18 checks passed (antenna figures among
      them); every damaged copy failed
    handoff: moose_tdl written at slow, typical and fast

Since commit 97f8c2d each own check is a prerequisite of its own, and in
g18 the scan shift, hand-off and abstract checks ran after the flat checks
had failed.

4. The flat clock miss
======================

The flat clock report names the earliest sink ``u_path3/u_bank1.u_macro/
B_CLK`` at 3.986 ns and the latest ``u_path1/bank_capture[61]`` at
4.703 ns. A flat session of the same netlists, SPEFs and SDC (the flat
check's script with a grouping added, run by hand after g18) gives the
late arrival by group at slow:

============== ======= =======
Group          Min     Max
============== ======= =======
top registers  4.219   4.481
u_path0        4.039   4.618
u_path1        4.116   4.703
u_path2        4.112   4.698
u_path3        3.986   4.568
============== ======= =======

Two findings correct record g16, section 4:

- Timed flat, each partition's own sinks spread 0.58 ns at slow (for
  example 4.039 to 4.618 in ``u_path0``): its SRAM clock pins and gain
  registers are the earliest and the read-capture registers
  ``bank_capture`` the latest. The 2.875 to 3.193 ns quoted in g16 is the
  partition's routed balance on global-route estimates
  (``6_balance_after.rpt``), not a timed figure, so g16's inference of a
  0.405 ns gap between partition pins was wrong. The gap was about
  0.14 ns there too.
- With no chain buffer, the four partition pins still differ on the routed
  top: the inner partitions ``u_path1`` and ``u_path2`` are 0.13 ns later
  than the outer ones. The top's pin arrivals at slow (OpenROAD, extracted
  as sign-off extracts, read by hand after the run) were 1.048, 1.250,
  1.235 and 1.048 ns for ``u_path0`` to ``u_path3`` once the trunks were
  routed, and 1.209, 1.374, 1.371 and 1.180 ns on ``9_eco``; the tree
  stage's placement estimates were 1.170, 1.245, 1.238 and 1.170 ns.

So the partitions' own spread leaves the four pins about 0.12 ns of the
0.7 ns limit, and neither the placement estimates nor global-route
estimates (probe b1, section 6) place the pins to that accuracy. The
cause lies in the tree's structure rather than in the estimates
(section 7): the inner pins have one buffer stage more than the outer
ones.

5. The flat hold miss
=====================

One endpoint fails at fast in both modes by 8 ps::

    u_path2/u_gain.out_data[1] (launch 1.434 ns at the flip-flop)
      -> u_path2/port_buffer_out_data_1 -> u_combiner._3628_, _3629_
      -> u_combiner.east_pair[0][18] (capture 1.761 ns, leaf
         clkbuf_leaf_129_clk_regs with 0.203 ns of its own)
    slack -0.008 ns against 0.050 ns uncertainty

The top's own sign-off passes with hold +0.047 ns; it times the
partition through its Liberty view, and the flat check sees this class of
path about 55 ps tighter (52 ps in g16). Not traced. The top's hold repair
works to a 0.05 ns margin against the views, which the gap eats.

6. Probe b1 (not kept)
======================

On a copy of g18's build, the top's routed clock balance
(``flow/clock_balance.tcl``, as the partition runs it) was tried with only
the four partition clock pins counted as sinks, a window of 0.06 ns and
``sg13g2_buf_4`` stages; the change was not committed. Its global-route
estimates of the pins at slow were 1.271, 1.260, 1.254 and 1.186 ns for
``u_path0`` to ``u_path3``, so ``u_path0``, among the earliest on the
routed top, read as the latest. Three passes put three stages in and left
the estimates at 1.425, 1.413, 1.371 and 1.377 ns (at fast 0.671 to
0.523 ns). Timed on the trunk-routed database (``8_route_trunks``,
extracted), the pins were 1.202, 1.393, 1.343 and 1.309 ns: a spread of
0.19 ns, as in g18 (0.20 ns at the same stage). The probe was stopped in
the signal route. Global-route estimates do not order the pins as the
routed top does, so the pins need balancing on the routed database.

7. Probe b2: even partition drivers (kept, commit 6d0a9a0)
==========================================================

The trace of the routed top (odb query of the drivers from each partition
clock pin back to ``clk``) shows why the inner pins come late: the tree
builder gave each pair of partitions one ``sg13g2_buf_16``
(``clkbuf_1_0_4_clk`` at x 934.6 um for ``u_path0`` and ``u_path1``,
``clkbuf_1_1_4_clk`` at x 2,312.2 um for ``u_path2`` and ``u_path3``),
which drives the outer pin straight over about 700 um of wire, while the
tree stage's ``partition_entry`` had put a ``sg13g2_buf_8`` at each inner
pin, about 230 um from the buf_16. The inner pins pay for one more stage.

Commit 6d0a9a0 gives every partition pin a buffer of its own at the pin
and moves a tree buffer whose loads are only such pin buffers to the middle
of them. The top's ECO also repairs hold to 0.11 ns (``ECO_HOLD_MARGIN``
in ``flow/moose_tdl.mk``): the partition's 0.05 ns plus the 55 ps by
which the flat check reads the partition-to-top path of section 5
tighter than the top's session.

Probe b2 ran the top from g18's ``5_scan`` with these changes (the
partition of g18 unchanged, 8 threads) through the ECO stage, by
``make LEVEL=moose_tdl PARTITION_STAGE=views eco``; the antenna stage
and sign-off were not run on it::

    Partition driver clkbuf_1_0_4_clk moved from x 934.6 to 711.2 um, between 2 pin buffers
    Partition driver clkbuf_1_1_4_clk moved from x 2312.2 to 2554.4 um, between 2 pin buffers
    Partition clock pin u_path0 .. u_path3: 1.222, 1.222, 1.221, 1.221 ns (placement estimates)

Pin arrivals at slow, extracted as sign-off extracts (ns):

================ ======= ======= ======= ======= ======
Database         u_path0 u_path1 u_path2 u_path3 Spread
================ ======= ======= ======= ======= ======
g18 trunks       1.048   1.250   1.235   1.048   0.202
g18 ``9_eco``    1.209   1.374   1.371   1.180   0.194
b2 trunks        1.267   1.272   1.266   1.271   0.006
b2 ``8_route``   1.415   1.423   1.458   1.466   0.051
================ ======= ======= ======= ======= ======

The ECO's hold session found 127 endpoints under the 0.11 ns margin and
put in 67 hold buffers (g18: 4 endpoints, 3 buffers); its routed summary
reads setup +0.222 ns at slow and hold +0.105 ns. The flat check's own
script (``scripts/flat_sta.tcl``), given b2's ``9_eco`` as a netlist and
a SPEF extracted as sign-off extracts (``flow/extract.tcl``, capacitance
scaled 1.12 and 0.88), with g18's partition netlist and SPEFs and g18's
top reference SDC, gives for func::

    slow  setup clk +0.140 ns; clock clk 7296 sinks min 4.158 max 4.797
          skew 0.639 ns, insertion 4.797 ns
    fast  hold clk +0.025 ns; clock clk min 1.552 max 1.968 skew 0.416 ns

The same script and steps on g18's ``9_final`` gave g18's own figures
(skew 0.717 ns, hold -0.008 ns), so the setup reads what the flat check
reads. These are probe figures, not a run of ``make signoff``: the
antenna stage, sign-off and the other own checks were not run on b2, and
release 1.1 needs a one-go run of commit 6d0a9a0 or later.

8. Repeat
=========

On a replaced machine, g18's partition databases match g16's and g17's
(sha256, first 16 digits):

======================  ================
File                    g16, g17, g18
======================  ================
tdl_path 1_synth.v      ef847f369fe9b431
tdl_path 6_cts_balanced ac92020c69496095
tdl_path 7_global_route 6c0ec69d48205b7c
tdl_path 8_route        c04485fe4b8fb99b
tdl_path 9_eco          d892aaa8e59140cd
tdl_path 9_final        6d5b77fab590eb41
moose_tdl 1_synth.v     f12d801567a5fe01
======================  ================

The top's later databases differ from g16's, as the tree stage changed:
``7_global_route`` ae0ab349836bfc31, ``8_route`` 470c4a4559e6471f,
``9_final`` e7bde3d424e8d46d (the same as its ``9_eco``, since no antenna
round was needed).
