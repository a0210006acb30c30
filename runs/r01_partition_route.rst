======================================
r01 Partition route and first sign-off
======================================

The partition was taken from its clock tree (run k01) through global route
(``flow/global_route.tcl``), detailed route (``flow/route.tcl``) and the ECO
stage (``flow/eco.tcl``) with ``make LEVEL=tdl_path eco``, eight threads, and
streamed with ``make LEVEL=tdl_path gds views``. The first version of the
stages is commit 9d499e0; the fixes below follow it.

1. Route stage
==============

Global route found no overflow (1,779,170 um of wire, Metal2 at 47% of its
capacity). On global-route parasitics the stage read a setup WNS of
-0.970 ns, mostly on ``rst_n`` recovery, and repaired hold to +0.003 ns.
Detailed routing took 978 s and ended clean in eight iterations (8,303,
2,207, 2,089, 71, 6, 5, 5 and 0 violations).

Extracted in a fresh session at nominal capacitance, the routed partition
read::

    slow_1p08V_125C_aged   max  WNS   -0.651  TNS     -2.755
    fast_1p32V_m40C        min  WNS   -0.037  TNS     -0.160

The worst paths were ``rst_n`` recovery. Two ``sg13g2_buf_1`` in the reset
tree drove 136 and 159 fF of routed wire at 0.93 and 1.09 ns of slew::

     4    0.136    0.929    0.871    9.249 ^ fanout1523/X (sg13g2_buf_1)
     4    0.159    1.089    1.096   10.345 ^ fanout1521/X (sg13g2_buf_1)
                                    -0.651   slack (VIOLATED)

``check_antennas`` found 10 nets over their ratio.

2. First sign-off run (o01)
===========================

The first ECO repaired setup, hold and the electrical limits at nominal
capacitance and routed only the touched nets again. Its own report read
setup +0.002 ns and hold +0.050 ns with no antenna violation. The whole
``signoff run signoff/tdl_path.toml`` on it failed as listed below.

=====================  ===============================================================
Check                  Finding
=====================  ===============================================================
routing, lvs           45 clock trunk nets in two or three pieces
drc, routing           M4.d and M5.d minimum area, 26 and 63 markers, all on trunk nets
rtl, structure,        the netlist could not be read: split tie cells carry the same
crossings, equiv,      name as their own nets (``u_bank0._3__split112``)
gatesim, power, ir
parasitics             312 of 26,902 nets unannotated, for the same reason
electrical             49 pins over their slew limit at slow (``A_ADDR[6]`` of bank 1,
                       1.338 ns against 0.595 ns), two clock buffers with 16 sinks
slack                  recovery -0.451 ns (22 endpoints), setup -0.270 ns (27 endpoints)
record                 no row yet in ``runs/signoff.csv``
=====================  ===============================================================

Lock, design, size, placement, antenna, grid, bench, coverage (lines 100%,
branches 100%), mutants, macros, corners, constrained, clocks, exceptions and
sdc passed. Hold at the fast corner was +0.038 ns. DRC took 1,216 s.

A check of ``signoff run --only routing`` on the database of the route stage
passed, so the trunks were broken by the ECO. The router rips up neighbouring
wires in an incremental run, and did not join the trunk nets that came from
the database under their non-default rule again. Sign-off also times the slow
corner with 1.12 times the extracted capacitance and the fast corner with
0.88 times, which the ECO had not done.

3. Fixes
========

* The ECO now routes every trunk net again from its global route, with the
  nets of new, resized and moved cells, and repeats that for each antenna
  round.
* The ECO reads two SPEF copies scaled as sign-off scales them, and the
  partition views are written the same way.
* Split tie cells are renamed ``tie_N`` before the database is written.
* Clock nets with more than eight sinks are split before global routing
  (two nets behind clock gate 10).
* Setup is repaired at global route as well, with slew and capacitance
  margins, because global-route parasitics read close to sign-off's slow
  corner here (-0.970 ns against -0.943 ns on the routed database at 1.12
  times the capacitance).

A trial that routed every net again after the ECO's repairs, in a scratch
folder, ended worse (setup -0.832 ns, 123 slew violations), because the new
routes no longer matched the parasitics that the repair had used. It was not
kept.
