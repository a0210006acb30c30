============================================
g07 make signoff in one go at commit d219880
============================================

Run g07 is ``make signoff SIGNOFF_THREADS=8``, started at 20:41 in a fresh
clone of commit d219880 with an empty build folder
(``/var/cache/moose-tdl/g7_build``), while run g06 was still laying out its
top and signing off. Against g06's commit it adds the diode cells beside
the SRAM address pins (0fda1e1), the ECO's buffer for a net that its diode
rounds leave (d219880), the shared clock tree procedures (375d9ec) and the
layer-by-layer antenna check (dfc514f, not part of ``make signoff``). It
ended after 4,769 s with status 2: both levels give SIGNOFF PASS with
``--record``, and the flat setup check fails.

1. Layout
=========

Partition: 72 diode cells beside the address pins, global route with no
overflow (usage 29.4%), ECO of 21 and 169 cells, antenna rounds of 16 and
1 nets with none left; its one-corner timing setup +0.181 ns, hold
+0.043 ns. Top: global route with no overflow, ECO of 4 and 147 cells,
antenna rounds of 7 and 1 nets with none left, so the ECO's antenna
buffer was not used; setup +0.030 ns, hold +0.051 ns.

2. Sign-off
===========

::

    tdl_path:  setup_slack_ns=0.18083 hold_slack_ns=0.043 cell_area_um2=3.3885e+05
               SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen,
               rebuilt, levels, faults, record
    moose_tdl: setup_slack_ns=0.030335 hold_slack_ns=0.051127 cell_area_um2=2.9074e+05
               SIGNOFF PASS moose_tdl: 29 passed; not applicable: lock, frozen,
               rebuilt, faults, record

3. Own checks
=============

::

    FOUR-STATE PASS
    367 trunk nets, 0 with exceptions                                tdl_path
    128 trunk nets, 0 with exceptions                                moose_tdl
    FAIL  flat setup func  slow_1p08V_125C_aged WNS   -0.133 ns  TNS -0.821 ns  7 violating
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.551 ns
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.020 ns
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.020 ns
    PASS  flat clock clk  func  slow_1p08V_125C_aged   skew 0.595, insertion 4.344 ns
    PASS  flat clock clk  func  fast_1p32V_m40C        skew 0.324, insertion 1.779 ns
    PASS  utilization 50.8% (target 52%, pass from 50% to 54%)
    every bad input to the flat and utilization checks failed

With a prerequisite of ``own-checks`` failed, make did not run its own
recipe: the scan shift simulations, the hand-off views and the abstract
check were not run on g07.

The failing paths start at the input port ``tick`` (input delay 3.8 ns)
and end at ``u_commit`` registers of the top. The top alone times them
with +0.030 ns. The input delay counts from a reference pin at the
clock's mean arrival (``at_mean_arrival clk``), which each session picks
from the sinks that it sees: the top's sign-off took
``u_commit.cfg_ramp[3]$_DFFE_PN0P_/CLK``, a top register, while the flat
session, which sees the 5,872 partition sinks as well, took
``u_path2/u_write.write_data[7]$_DFF_P_/CLK`` at 4.036 ns. The budget of
the top's input ports therefore starts later in the flat check than at
sign-off, by about the difference between the partitions' sinks and the
top's own. The reset recovery path into the partitions, one of the
setup-critical paths of the design, has +2.338 ns flat. Run g09 carries
the top's repair to a 0.2 ns setup margin (commit 5aa143e) for this
miss.

4. Antenna ratios on the GDS
============================

``scripts/antenna_strict.py`` on g07's GDS, by hand after the run::

    tdl_path:   PASS  antenna-strict: no gate shape flagged
    moose_tdl:  PASS  antenna-strict: no gate shape flagged

The three address nets over the limit in g06's partition (record a02) have
no counterpart here, and the top's own wiring, partitions and SRAMs
included, has none either; g06's top input net at 202.0 had no
counterpart in g07's layout, without a change made for it.
