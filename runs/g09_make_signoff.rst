============================================
g09 make signoff in one go at commit f84a3dd
============================================

Run g09 is ``make signoff SIGNOFF_THREADS=10``, started at 22:42 in a fresh
clone of commit f84a3dd with an empty build folder
(``/var/cache/moose-tdl/g9_build``), with no other step by hand; the CI run
of the same commit shared the machine for its first 7 minutes. Its flow is
that of run g08 (commit 5aa143e; later commits change records and documents
only): the diode cells beside the SRAM address pins, the ECO's antenna
buffer, diode cells beside the top's input ports and the top's setup repair
to a 0.2 ns margin. It ended after 4,876 s with status 0: both levels give
SIGNOFF PASS with ``--record``, and every own check passed. Release 1.0 is
this run's commit.

1. Partition ``tdl_path``
=========================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  35        21,750 cells
floorplan, pdn         5
place, scan            67
clock tree             110
routed balance         232
global route           306       72 diode cells beside the address pins;
                                 0 overflow (the GRT-0183 of run g08 did not
                                 come)
trunk session          86
signal session         599
ECO setup, hold        57        23 and 163 cells; 328 of 25,971 nets routed
                                 again
ECO signal route       846       antenna rounds of 16 and 4 nets, none left;
                                 setup +0.153 ns, hold +0.049 ns (one corner
                                 a session)
=====================  ========  =============================================

``signoff run signoff/tdl_path.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=21750 die_area_um2=1.3433e+06 core_area_um2=1.2977e+06
      cell_area_um2=3.3884e+05 wire_length_um=1.2909e+06 power_mw=63.849
      period_ns=8.51 setup_slack_ns=0.15284 hold_slack_ns=0.048543
      timed_endpoints=7126 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

2. Top ``moose_tdl``
====================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  11        15,687 cells
place, scan            52
clock tree             57
global route           25        1,532 diode cells beside partition pins,
                                 169 beside input ports; 0 overflow
trunk session          30
signal session         359
ECO setup, hold        45        7 and 137 cells; 356 of 18,989 nets routed
                                 again
ECO signal route       380       no antenna violation after the signal pass;
                                 setup +0.312 ns, hold +0.057 ns
=====================  ========  =============================================

``signoff run signoff/moose_tdl.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=15687 die_area_um2=6.7933e+06 core_area_um2=6.6945e+06
      cell_area_um2=2.935e+05 wire_length_um=1.9096e+06 power_mw=283.24
      period_ns=8.51 setup_slack_ns=0.31224 hold_slack_ns=0.057126
      timed_endpoints=9738 exceptions=20 excepted_endpoints=2240
      max_delays_ns=68.51
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

3. Own checks over both levels
==============================

::

    FOUR-STATE PASS
    367 trunk nets, 0 with exceptions (rule and routing from wires)   tdl_path
    278 trunk nets, 0 with exceptions (rule and routing from wires)   moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.153 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.574 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.026 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.026 ns
    PASS  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks  min 3.857
          max 4.290  skew 0.433 (<= 0.7)  insertion 4.290 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        7296 sinks  min 1.501
          max 1.760  skew 0.259 (<= 0.7)  insertion 1.760 (<= 5.1) ns
    PASS  utilization 50.8% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops                        tdl_path
    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops                       moose_tdl
    ABSTRACT PASS: tdl_path, 17 of 17 checks passed
    abstract check passed the clean views and failed every damaged copy

The top's margin did what it was set for: the top alone has +0.312 ns and
the flat check +0.153 ns (g07: +0.030 and -0.133 ns).

4. Antenna ratios on the GDS (after the run)
============================================

``scripts/antenna_strict.py`` on g09's GDS, by hand after the run. The
partition and the top give the same two nets, both inside the partition;
the top's own wiring has none::

    gate in tdl_path at (328.31,173.22), (328.31,174.82): ratio 224.5,
      from Ant.b_Metal2
    gate in tdl_path at (778.62 to 780.22, 295.43 to 296.99): ratio 201.0,
      from Ant.b_Metal4
    FAIL  antenna-strict: 6 gate shapes flagged

A trace of the partition GDS (layers to Metal3) puts the first gate pair
on a net with eight SRAM input gates (1.607 um2), 101.4 um2 of Metal2 and
a diffusion of 0.299 um2 in the channel above ``u_bank0``: a tied SRAM
input, whose tie cell joins the pin's Metal2, its own metal inside the SRAM
included, only through Metal3. The second is a net of two gates (0.434 um2)
in the east column with no diffusion up to Metal4 and Metal2 and Metal3
running north beyond the traced window. Neither is mended.

5. Release bars
===============

On g09's layouts, from the working checkout (``build`` linked to g09's
build folder, g09's ``runs/signoff.csv`` and the lock beside it), both
started at 00:05::

    signoff run signoff/tdl_path.toml --release -j 4 --out build/signoff/tdl_path_release
    SIGNOFF PASS tdl_path: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/moose_tdl.toml --release -j 4 --out build/signoff/moose_tdl_release
    SIGNOFF PASS moose_tdl: 31 passed; not applicable: frozen, rebuilt, faults
