============================================================================
g02 The ECO's stall at the bank2/bank3 channel mouth, and the mouth keep-out
============================================================================

Run g02 is ``make signoff`` from a clean clone of commit a717d7c (the flow
of run g01's commit 6044c40; later commits changed records and the
Makefile's sign-off order only) on a replaced machine, with an empty build
folder, started at 14:16. Probes m1 and m2 and the stage run e08 then ran
on copies of its routed partition.

1. The stall repeats
====================

Every figure of the partition up to the ECO's signal pass equals run g01's:
the route stage's signal session gave 11,671, 5,109, 4,327, 266, 2, 2 and 0
markers, the ECO's setup session changed 161 cells (54 tie cells moved to
their loads), its hold session 22, and 330 of 26,002 nets were routed
again. The signal pass gave 2,527, 488, 391 and 100 markers, and its fifth
iteration, a "guides tiles" iteration of the router, ran on one thread at
4.4 GB from about 15:00 until the run was stopped at 15:06. The router runs
its first iteration with at most 100 markers as such a flow: its workers
are the global-route guides of the nets in the markers, merged where they
meet, and the 100 markers all lay at the bank2/bank3 channel mouth.

2. What the ECO put at the mouth
================================

A probe listed the cells within x = 690 to 770 um and y = 690 to 870 um of
the routed partition (``8_route.odb``) and of the ECO's input
(``9_eco_trunks.odb``). The ECO added or changed six cells there, all
buffers of its setup and electrical repairs, with 65 unrouted nets in the
window (38 with a pin in it):

=============  ==============================  ==============================
Cell           Before the ECO                  After the ECO's repair
=============  ==============================  ==============================
fanout10066    sg13g2_buf_1 at 717.1, 861.8    sg13g2_buf_4 at 709.0, 861.8
place9877      sg13g2_buf_1 at 706.1, 831.6    sg13g2_buf_4, same place
fanout10929    new                             sg13g2_buf_4 at 696.5, 767.3
wire10907      new                             sg13g2_buf_4 at 765.1, 782.5
wire10921      new                             sg13g2_buf_8 at 731.0, 846.7
wire10945      new                             sg13g2_buf_8 at 705.1, 824.0
=============  ==============================  ==============================

Run g01's 100 markers lay at x = 706 to
754 um and y = 707 to 850 um, among these buffers and the eighteen held
trunks that meet there. The cell area in the window rose by 1.5% (6,145 to
6,236 um2 in 14,400 um2).

3. Probes (6 threads, the ECO's setup, hold and trunk sessions, then the
signal pass for six iterations)
===================================================================

==========  ==========================================  =====================================  ================================
Probe       Change in ``flow/eco.tcl``                   Markers, iterations 0 to 5             Where the last markers lie
==========  ==========================================  =====================================  ================================
m1          hard placement blockages over both channel   2,449, 495, 399, 105, 36, 35 (452 s)   29 of 35 in the mouth (x 668 to
            mouths while the ECO's cells are legalized                                          712, y 749 to 755 um)
m2          as m1, and each ECO cell within a mouth      2,478, 572, 513, 141, 52, 11 (528 s)   none in the mouth: all 11 at
            moved to the mouth's nearest edge other                                             bank3's north-east corner (x 668
            than the macros' first                                                              to 696, y 1,038 to 1,041 um)
==========  ==========================================  =====================================  ================================

The legalizer left cells that already stood on free sites inside the
blockage where they were (m1), so the cells are moved out before it runs
(m2): three at the bank0/bank1 mouth and five at the bank2/bank3 mouth in
the setup session, one in the hold session. The router's marker counts
did not depend on the thread count here: m2 at 6 threads and e08 at 8 gave
the same sequence.

The mouth is the channel's box, extended 65 um east of the macros' edge
and 45 um north and south of the channel (``ECO_MOUTH`` in
``flow/tdl_path.mk``): the area of the eighteen trunks (x = 700 to 760 um,
y = 700 to 860 um against the channel's 749 to 820 um).

4. Run e08: the whole ECO stage with the keep-out (8 threads)
=============================================================

Run e08 ran the ECO stage, as ``make signoff`` runs it, on g02's routed
partition with m2's ``flow/eco.tcl`` in a clone of commit a717d7c. Commit
e005b6a holds the same code as a procedure; its setup session wrote a
database byte-identical to e08's. The signal pass
went 2,478, 572, 513, 141, 52, 11, 11, 3, 3, then 2 for seven iterations,
and 0 after its twentieth. The antenna round that followed routed 18 nets
again (744, 135, 121 and 14 markers, then 0 in its sixth iteration), and
the second antenna check found no violation. The stage's times: setup
session 24 s, hold session 29 s, trunk session 1 s, signal route with
antenna rounds, fill and extraction 1,497 s. Its one-corner timing on the
extracted database (``flow/corner_timing.tcl``):

::

    slow_1p08V_125C_aged   max  WNS    0.021  TNS      0.000
    fast_1p32V_m40C        min  WNS    0.049  TNS      0.000

e08's database was not signed off; run g03 rebuilds the same stage from a
clean clone.

5. Next
=======

Run g03, ``make signoff`` from a clean clone of commit e005b6a with an
empty build folder, started at 15:28, before e08 had ended.
