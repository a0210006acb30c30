============================================
g10 make signoff in one go at commit 61ac3e1
============================================

Run g10 is ``make signoff SIGNOFF_THREADS=8`` in a fresh clone of commit
61ac3e1 with an empty build folder, started at 01:56. Against release 1.0
it adds the sorted synthesis (record s02), the partition clock tree without
clock nets across a bank (record k04), the layer-by-layer antenna count in
``make signoff`` and the flat check's port budget reference pins. It ran
to the end and failed: both levels' layouts were built, the partition's
sign-off failed two checks, and so the top's ``levels`` check failed.

1. Layout
=========

The partition's clock tree moved 4 buffers back into their gap and put 21
bridges into the column. The routed balance and the global route logged no
GRT-0273, and the global route ran 38 extra iterations (g09: 96). After
the balance the sinks spread over 0.327 ns at slow, the latest at 3.236 ns.
The signal route reached no violation at its 18th iteration. The ECO
closed at setup +0.009 ns and hold +0.043 ns (one-corner figures).

2. Sign-off
===========

::

    SIGNOFF FAIL tdl_path (not signed off): 26 passed; failed: clocks, electrical
    SIGNOFF FAIL moose_tdl (not signed off): 28 passed; failed: levels
    FAIL  antenna-strict: 2 gate shapes flagged        tdl_path
    FAIL  antenna-strict: 6 gate shapes flagged        moose_tdl

The partition's two misses:

* ``clocks``, ``slew/func/typ_1p20V_25C``: 155.79 ps against 150 ps at
  ``bank_capture[76]$_DFF_P_/CLK``, 2 of 1,460 clock pins. The routed
  balance's ``clkbuf_route_balance_26`` sat in the column at (711.3, 580.4)
  and drove four registers beside it and two in the pin channel of banks 2
  and 3 at (572.1, 757.6), about 320 um of leaf.
* ``electrical``, ``slew/func/slow_1p08V_125C_aged``: 0.909 ns against
  0.9 ns at ``place9821/A``, 3 pins. The scan flip-flop
  ``bank_capture[12]$_DFF_P_`` at (232.4, 235.9) drove
  ``u_write.write_data[11]$_DFF_P_/SCD`` beside it and ``place9821``, a
  buffer that the ECO's setup session had moved off the banks into the
  column at (702.3, 228.5), 470 um away, after its electrical repair. The
  ECO raised weak buffers that drive a moved cell, but not other drivers.

The GDS counts flagged 2 gates of one east-column net at 200.1 in the
partition (so 8 in the top's GDS with the top's own) that the antenna stage
of commit 4cfe513 would have answered; g10 predates it.

3. Fixes
========

Commit a62920d: the routed balance gives one delay buffer to a net's
registers only within one gap or the column, and the ECO puts a
``sg13g2_buf_8`` beside any driver other than a buffer that drives a moved
cell more than 300 um away. Both are first run in g11.

4. Own checks
=============

Four-state simulation and the trunk reports passed (753 and 138 trunk
nets, no exception), and utilization read 52.1%. The flat sessions at fast
stopped on a file that the flat check asked for and sign-off had not
written::

    FLAT-ERROR: missing or empty file build/signoff/moose_tdl/timing/func/fast_1p32V_m40C/audit.sdc

The check read the top's port budget reference pin from sign-off's audit
SDC, which sign-off writes at the slow corner only. Commit 0877afc reads it
from the effective SDC, which every corner has. With a prerequisite failed,
make did not run the rest of ``own-checks``: the scan shift simulations,
the hand-off views and the abstract check were not run on g10.
