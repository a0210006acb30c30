=====================================================================
g05 The top rebuilt at c395998 on run g04's partition, and its checks
=====================================================================

Run g05 rebuilt the top ``moose_tdl`` alone, from its RTL, in a fresh
clone of commit c395998 (every make of a level starts without the other
level's settings), on run g04's signed-off partition: g04's partition
folder was copied into the new build folder with its dates kept, and its
sign-off run beside it. The commands, one after the other:

::

    make LEVEL=moose_tdl THREADS=10 PARTITION_STAGE=views gds
    signoff run signoff/moose_tdl.toml -j 4 --record
    make -k own-checks

The partition's make, started by the top's for its views, wrote its GDS
and views again from g04's database, since the clone's ``flow/stream.py``
was newer than g04's GDS. The three Liberty views and the LEF came out
byte-identical to g04's, the GDS differed in its header's date only, and
g04's GDS was put back before the top was streamed, so that the top's
``levels`` check reads the partition run's own file.

1. Layout
=========

The top's tree was not balanced on routed estimates this time (no
``6_cts_balanced.odb``): the top does not set that stage, and the
partition's setting no longer reaches it. Its ECO's own timing was setup
+0.179 ns and hold +0.055 ns, and one antenna round (14 nets) left no
violation.

2. Sign-off
===========

::

    figures: ... cell_area_um2=2.9127e+05 wire_length_um=1.9089e+06
      power_mw=282.72 period_ns=8.51 setup_slack_ns=0.17899
      hold_slack_ns=0.054589 timed_endpoints=9734 exceptions=20
      excepted_endpoints=2232 max_delays_ns=68.51
    SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
      rebuilt, faults, record

Antenna, DRC, LVS, routing and levels are among the 29.

3. Own checks over both levels
==============================

::

    366 trunk nets, 0 with exceptions (rule and routing from wires)   tdl_path
    168 trunk nets, 0 with exceptions (rule and routing from wires)   moose_tdl
    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.005 ns
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.302 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.037 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.037 ns
    PASS  flat clock clk  func  slow_1p08V_125C_aged   7296 sinks  min 3.772
          max 4.347  skew 0.575 (<= 0.7)  insertion 4.347 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C   7296 sinks  min 1.461
          max 1.782  skew 0.321 (<= 0.7)  insertion 1.782 (<= 5.1) ns
    PASS  utilization 50.8% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops                        tdl_path

    SCAN-SHIFT PASS: 20 chains, 7631 flip-flops                       moose_tdl
    FOUR-STATE PASS
    abstract check passed the clean views and failed every damaged copy

The hand-off views of both levels were written (``make handoff``), the
partition's abstract check passed at the three corners (clock-to-output
within 1.1 ps of the routed layout's own timing), and ``make -k
own-checks`` ended with status 0.

Flat setup has 5 ps to spare. The partition's own sign-off gave +0.226 ns;
the top's budgets on the partition ports take the rest.

4. Release bars
===============

``signoff run signoff/moose_tdl.toml --release -j 4 --out
build/signoff/moose_tdl_release``, from the working checkout with the
recorded figures and the lock beside it and the build folder of g05:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS moose_tdl: 31 passed; not applicable: frozen, rebuilt, faults

The first try of it failed ``levels`` ("no run of its own has judged this
GDS") and ``record`` (power 27.3 mW against 282.7 mW recorded, the
partitions left out): ``make -k own-checks`` had streamed the partition's
GDS again, since the copied GDS was older than the clone's
``flow/stream.py``, and the new file differed from the judged one in its
header's date. g04's GDS was put back (byte-identical to the file that
g04's partition run judged) and the release run repeated; it passed. A
build folder made by ``make signoff`` itself streams each GDS once.

5. What this run is not
=======================

g05 is not a one-go run of ``make signoff``: its partition is g04's, and
its top was made by the commands above. Release 1.0 needs ``make signoff``
from a clean checkout of one commit to pass at both levels with the own
checks; that run has not been made with commit c395998 or later.
