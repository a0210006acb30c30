============================================
g06 make signoff in one go at commit 36c0b29
============================================

Run g06 is ``make signoff SIGNOFF_THREADS=10`` (10 threads a layout stage,
sign-off with 4 jobs), started at 19:40 in a fresh clone of commit 36c0b29
with an empty build folder (``/var/cache/moose-tdl/g6_build``), with no
other step by hand. It ended after 6,333 s with status 0: both levels give
SIGNOFF PASS with ``--record``, and every own check passed. It is the first
run of ``make signoff`` to do so in one go. For part of its top's layout
and its sign-off, probes (e11, the cell-tree rerun of commit 375d9ec) and
run g07's partition shared the machine.

1. Partition ``tdl_path``
=========================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  51        21,750 cells
floorplan, pdn         7
place, scan            78
clock tree             136
routed balance         250
global route           603       0 overflow
trunk session          101
signal session         995       no marker left
ECO setup session      41        164 cells new, resized or moved
ECO hold session       52        14 cells; 323 of 25,834 nets routed again
ECO trunk session      1         every trunk kept its wire
ECO signal route       1,230     59,506 guides cut at gcell lines; antenna
                                 rounds of 25, 2 and 1 nets, none left;
                                 setup +0.050 ns, hold +0.046 ns (one corner
                                 a session)
views, stream          47        three corners, each in a session of its own
=====================  ========  =============================================

``signoff run signoff/tdl_path.toml -j 4 --record`` (inside ``make
signoff``, while the top was laid out)::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=21750 die_area_um2=1.3433e+06 core_area_um2=1.2977e+06
      cell_area_um2=3.3582e+05 wire_length_um=1.3079e+06 power_mw=63.342
      period_ns=8.51 setup_slack_ns=0.050052 hold_slack_ns=0.046308
      timed_endpoints=7126 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

The ECO's own one-corner figures (+0.050 and +0.046 ns) equal sign-off's
to the picosecond. The setup margin is smaller than g04's (+0.226 ns), since
synthesis does not repeat exactly (see the README's open items) and every
later stage differs with it.

2. Top ``moose_tdl``
====================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  13        15,687 cells
place, scan            79
clock tree             67
global route           31        0 overflow
trunk session          61
signal session         668
ECO setup, hold        43        136 and 5 cells; 338 of 18,897 nets routed
                                 again
ECO signal route       388       53,571 guides cut at gcell lines; antenna
                                 rounds of 10 and 1 nets, none left; setup
                                 +0.238 ns, hold +0.053 ns
=====================  ========  =============================================

``signoff run signoff/moose_tdl.toml -j 4 --record``::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=15687 die_area_um2=6.7933e+06 core_area_um2=6.6945e+06
      cell_area_um2=2.9126e+05 wire_length_um=1.9026e+06 power_mw=280.25
      period_ns=8.51 setup_slack_ns=0.23814 hold_slack_ns=0.053163
      timed_endpoints=9734 exceptions=20 excepted_endpoints=2232
      max_delays_ns=68.51
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

Antenna, DRC, LVS, routing and levels (on the partition run above) are
among the 29.

3. Own checks over both levels
==============================

::

    FOUR-STATE PASS
    243 trunk nets, 0 with exceptions (rule and routing from wires)   tdl_path
    126 trunk nets, 0 with exceptions (rule and routing from wires)   moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.094 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.367 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.023 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.024 ns
    PASS  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks  min 3.571
          max 4.185  skew 0.614 (<= 0.7)  insertion 4.185 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        7296 sinks  min 1.369
          max 1.732  skew 0.362 (<= 0.7)  insertion 1.732 (<= 5.1) ns
    PASS  utilization 50.4% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops                        tdl_path
    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops                       moose_tdl
    ABSTRACT PASS: tdl_path, 17 of 17 checks passed
    abstract check passed the clean views and failed every damaged copy

The hand-off views of both levels were written. Flat hold has 23 ps to
spare, against 46 ps in the partition alone and 53 ps at the top alone.

4. Antenna ratios on the GDS (after the run)
============================================

``scripts/antenna_strict.py`` (record a02; not part of ``make signoff``)
on g06's GDS, run afterwards by hand::

    tdl_path:   3 nets over 200 at u_bank2's address inputs
                (ratio 242.0, 227.8, 218.7)
    moose_tdl:  the partition's three nets, and one net of the top's own,
                ratio 202.0 at Metal4, a port buffer's input
                (1771.3, 1740.2 um) under 99 um of Metal4 from a pin
                on the north edge

Sign-off's antenna check passed both levels; it does not count the SRAM
pins' own metal (record a02).

5. Release bars
===============

On g06's layouts, from the working checkout (``build`` linked to g06's
build folder, g06's ``runs/signoff.csv`` and the lock beside it), started
at 21:29 and 21:40:

::

    signoff run signoff/tdl_path.toml --release -j 4 --out build/signoff/tdl_path_release
    SIGNOFF PASS tdl_path: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/moose_tdl.toml --release -j 4 --out build/signoff/moose_tdl_release
    SIGNOFF PASS moose_tdl: 31 passed; not applicable: frozen, rebuilt, faults
