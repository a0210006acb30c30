============================================
g04 make signoff in one go at commit 41d8a4e
============================================

Run g04 is ``make signoff SIGNOFF_THREADS=10`` (10 threads a layout stage,
sign-off with 4 jobs), started at 16:26 in a fresh clone of commit 41d8a4e
with an empty build folder (``/var/cache/moose-tdl/g4_build``), with no
other step by hand. It is the first run of ``make signoff`` to rebuild
both levels from the RTL and sign both off in one go.

1. Partition ``tdl_path``
=========================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  44        21,750 cells
floorplan, pdn         6
place, scan            83
clock tree             117
routed balance         269
global route           403       0 overflow
trunk session          104       markers 819, 15, 2, 0; antenna rounds (4
                                 trunks, then 1)
signal session         799       markers 10,572, 4,633, 4,150, 247, 4, 1, 1,
                                 0; setup +0.325 ns, hold -0.151 ns
ECO setup session      30        184 cells new, resized or moved (60 tie
                                 cells moved to their loads), one cell out of
                                 each channel mouth
ECO hold session       33        19 cells; 371 of 25,992 nets routed again
ECO trunk session      1         every trunk kept its wire
ECO signal route       778       58,685 guides cut at gcell lines; markers
                                 2,603, 361, 322, 18, 17, 17, 0; antenna
                                 rounds of 21, 2 and 1 nets; setup +0.226 ns,
                                 hold +0.064 ns (one corner a session)
views, stream          47        three corners, each in a session of its own
=====================  ========  =============================================

``signoff run signoff/tdl_path.toml -j 4 --record`` (run inside ``make
signoff``, while the top was laid out):

::

    figures: bench_latency_cycles=14 bench_sustained_vectors_per_cycle=1
      synth_cells=21750 die_area_um2=1.3433e+06 core_area_um2=1.2977e+06
      cell_area_um2=3.3885e+05 wire_length_um=1.2831e+06 power_mw=63.86
      period_ns=8.51 setup_slack_ns=0.22589 hold_slack_ns=0.063851
      timed_endpoints=7126 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

The release bars on the same layout (``signoff run signoff/tdl_path.toml
--release -j 4 --out build/signoff/tdl_path_release``, from the working
checkout with the recorded figures and the lock beside it, started at
17:31):

::

    SIGNOFF PASS tdl_path: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

2. Top ``moose_tdl``
====================

=====================  ========  =============================================
Stage                  Time (s)  Result
=====================  ========  =============================================
synth                  13
floorplan, pdn         4
place, scan            87
clock tree             73
routed balance         48
global route           46
trunk session          87        markers 633, 2, 1, 0; one antenna round (1
                                 trunk)
signal session         633       markers 10,689, 2,161, 1,725, 34, 0; setup
                                 +0.708 ns, hold -0.355 ns
ECO setup session      24
ECO hold session       31        36 cells; 372 of 19,309 nets routed again
ECO trunk session      1
ECO signal route       816       53,075 guides cut; markers 3,765, 394, 304,
                                 0; antenna rounds of 14 and 2 nets; setup
                                 +0.099 ns, hold +0.051 ns
stream                 5
=====================  ========  =============================================

``signoff run signoff/moose_tdl.toml -j 4 --record`` (inside ``make
signoff``, after the partition's run):

::

    FAIL  antenna      0 of 1 items passed, 59 s
            fail nets: 1 nets break an antenna rule: path_data[26] on Metal3
            at place5074/A (ratio 409.53, at most 200.00)
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.09943 hold_slack_ns=0.050538 ...
    SIGNOFF FAIL moose_tdl (not signed off): 28 passed; failed: antenna;
      not applicable: lock, frozen, rebuilt, faults, record

Every other check passed, DRC, LVS, routing, slack (on the partitions'
Liberty views), electrical and levels among them. The net ``path_data[26]``
runs about 430 um on Metal3 from ``u_path0``'s output pin (on Metal4, at
the partition's north edge) to the port-side buffer ``place5074``. The
ECO's three antenna rounds each gave it a diode beside the gate (it holds
four, within 20 um of ``place5074``, one from global routing), and the
check still counts no diode on the gate's Metal3 piece; the ECO's antenna
loop ends after its third round without a check of its own, so the stage
wrote the layout with the violation (its report ``9_eco_antennas.rpt``
names it). A probe on the final database routed the net again from a fresh
global route with ``repair_antennas -jumper_only``: the global router saw
no violation on its own estimate and added no jumper, and the net's new
route converged (90, then 88, then 0 markers) and the net then passed
the antenna check (``check_antennas``: 0 violations). Probe e09 then ran
the top's ECO signal route again on g04's ECO input with a fresh
incremental global route around each antenna round's diode insertion: the
signal pass repeated g04's (3,765, 394, 304, 0 markers), the rounds took
14, 2 and 1 nets, and ``path_data[26]`` still broke the rule after the
third. That change was not kept. Since commit f3a214c the ECO names the
nets that still break the rule after its rounds. The miss is open: the
probe that cleared the net differed from an ECO round in adding no diode
and in routing the one net alone.

3. Own checks
=============

The own checks ran after the two sign-off runs (``make -k own-checks``):

::

    FOUR-STATE PASS
    366 trunk nets, 0 with exceptions (rule and routing from wires)   tdl_path
    283 trunk nets, 0 with exceptions (rule and routing from wires)   moose_tdl
    FAIL  flat setup func  slow_1p08V_125C_aged WNS -0.925 ns  155 violating
    PASS  flat setup shift slow_1p08V_125C_aged WNS  4.303 ns
    FAIL  flat hold  func  fast_1p32V_m40C      WNS -0.209 ns  101 violating
    FAIL  flat clock clk  func  slow_1p08V_125C_aged  7296 sinks  min 3.848
          max 5.497  skew 1.649 (<= 0.7)  insertion 5.497 (<= 5.1) ns
    FAIL  flat clock clk  func  fast_1p32V_m40C  skew 0.726 (<= 0.7)
    PASS  utilization 50.8% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed

The scan shift simulations and the hand-off views did not run: ``make``
skips the rest of ``own-checks`` once a check that it depends on fails.
``make signoff`` took 6,040 s and ended with status 2.

4. Cause of the flat misses
===========================

The worst flat setup path starts at the ``tick`` input, whose budget is
taken against the partitions' SRAM clock pins (``u_path1``'s bank 2 at
4.997 ns), and ends at a top register clocked at 3.446 ns. Its launch
clock runs through eight ``clkbuf_route_balance`` buffers (1.34 ns) ahead
of the top's root buffer: the top had been given the partition's routed
clock balance. ``make signoff`` runs each level in a make of its own
started from a recipe, and the partition's settings, which the Makefile
exports to its stage scripts, reached the top's make through the
environment: ``ROUTED_BALANCE_WINDOW`` (the top has none, so its tree is
not balanced so), ``ECO_MOUTH`` (its boxes came out empty at the top) and
the partition's layer adjustments. The routed balance reads a partition's
clock pin as a sink at the pin, 2.4 ns ahead of the registers inside it,
and delayed the four pins by 1.3 ns, which the flat check then sees as
1.65 ns of skew. Runs r09 and r10 were made by a make of the top alone,
which inherits nothing.

Commit c395998 starts every make of a level without the variables that the
level files name (``LEVEL_MAKE``), and ``make test-level-env`` sees the
partition's settings stay out of a top started so and reach it through a
plain make.
