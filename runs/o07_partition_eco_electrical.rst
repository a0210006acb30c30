========================================
o07 Partition ECO with electrical mends
========================================

The partition of run o06 was taken through the ECO of commit 568e3ea in a
build of its own (the o06 build folder up to ``8_route``, copied), with
``make LEVEL=tdl_path THREADS=8 gds views``, and signed off with
``signoff run signoff/tdl_path.toml -j 6 --record``.

1. Repair
=========

The setup session moved 58 tie cells to the centre of their loads, then
repaired 97 slew and 1 fanout violations at a 25% margin (46 cells resized,
49 buffers, no delay cell); the hold session put in 17 hold buffers for 20
endpoints. 302 nets were routed again. The route needed one pass and one
antenna round (13 nets).

2. Sign-off
===========

27 checks pass, DRC and LVS among them (setup +0.031 ns, hold +0.050 ns,
IR drop 0.084%, 342,069 um2 of cells, 51.3% utilization by
``scripts/utilization.py``). The trunk report lists 383 trunk nets and no
exception. One check fails:

==============================  ==========  ==========
Pin (slow aged)                 Slew (ns)   Limit (ns)
==============================  ==========  ==========
``place9716/A``                 1.184       0.900
``place9717/X``                 1.176       0.900
==============================  ==========  ==========

The tie and delay-cell misses of run o06 are gone. ``place9716`` is a
placement buffer that the ECO's bank-crossing step moved from the band
(554.9, 1,224.7 um) to the east column (704.6, 997.9 um) after the repair,
so the ``buf_1`` that drives it (``place9717``) was left with 780 um of
wire that no repair had seen.

3. Fix
======

Commit adfa053 turns a ``buf_1``, ``buf_2`` or ``buf_4`` that drives a
moved buffer more than 300 um away into ``buf_8``. That ECO is run o08.
