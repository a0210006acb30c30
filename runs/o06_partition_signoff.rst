=====================================
o06 Partition rebuilt, whole sign-off
=====================================

The partition was rebuilt from synthesis in a clean clone with an empty
build folder, at commit 2f4af8c for the stages up to detailed routing and
eb9f5f5 for the ECO (``make LEVEL=tdl_path THREADS=8 route``, then
``gds views``), and signed off with ``signoff run signoff/tdl_path.toml -j 6
--record``. The route stage was restarted once, nine minutes in, so that it
ran with the trunk session of commit 2f4af8c.

1. Layout
=========

The trunk session routed 387 trunks alone on Metal4 and Metal5, with two
antenna rounds (4 trunks, then 2). The signal route ended with no marker.
The ECO repaired 49 slew and 1 fanout violations with 18 resized cells and
27 buffers at slow aged, and 13 hold endpoints with 13 buffers at fast. Its
route needed one pass and one antenna round (15 nets). The trunk report of
the final database lists 383 trunk nets and no exception.

2. Sign-off
===========

26 checks pass, DRC (0 markers), LVS, routing, antenna, IR (0.094%),
clocks, equivalence, gate-level simulation and mutants among them. Two
fail.

=========================  ===========================================================
Check                      Outcome
=========================  ===========================================================
slack                      every path passes (setup +0.023 ns, hold +0.050 ns); the
                           check fails only because the pending row on recovery no
                           longer matches a miss
electrical                 slew over the limit on 16 pins at slow aged and on 8 SRAM
                           pins at typical and fast (table below)
=========================  ===========================================================

The slew misses have two causes.

======================================  ==========  ==========  =========================================
Pins                                    Slew (ns)   Limit (ns)  Cause
======================================  ==========  ==========  =========================================
``fanout9995/A`` and 5 more, net        1.081       0.900       the ECO's fanout buffer ``fanout11102``
``net11102`` (slow aged)                                        is ``sg13g2_dlygate4sd3_1``: with
                                                                ``buf_1`` and ``buf_2`` barred, the
                                                                repair at fast took the delay cell,
                                                                and five loads over 430 um see 1.08 ns
                                                                at slow
``place9716/A`` (slow aged)             0.991       0.900       a placement ``buf_1`` over 780 um, net
                                                                rerouted in the ECO
``u_bank2.u_macro/A_BM[0:7]``           0.623       0.476       one tie cell 600 um from the SRAM's byte
(typical; 0.562 at fast, 0.686 slow)                            mask pins
======================================  ==========  ==========  =========================================

3. Agreement of the ECO with sign-off
=====================================

The ECO's one-corner figures on its final database were setup +0.023 ns
and hold +0.050 ns; sign-off read +0.0228 ns and +0.0503 ns. The hold gap
of run o05 (23 ps) is closed by the nominal pin capacitance and the late
reading of the SDC (run e03).

4. Fixes
========

The ECO of commit 568e3ea bars the delay cells from its electrical repair,
repairs to a 25% slew margin and moves each tie cell that lies more than
20 um from the centre of its loads there. The partition with that ECO is
run o07. This layout was used for the top of run r07; its database
``9_final`` was removed when a later ECO run started in the same build
folder, while its views, GDS, netlist and sign-off run remain.
