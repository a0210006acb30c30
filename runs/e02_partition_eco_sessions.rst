===============================================
e02 Partition ECO with one corner a session
===============================================

The ECO stage of commit 90204ed (``make LEVEL=tdl_path THREADS=5 views``)
was run on the routed partition of run o05 (database ``8_route``), to remove
the two misses of that run. It did not finish: its signal route left two
shorts, so no ``9_final`` database was written and the partition was not
signed off again.

1. Repair
=========

==================  ====================================  =========================
Step                Before the step (one corner loaded)   Repair
==================  ====================================  =========================
setup, slow aged    setup +0.007 ns; 50 electrical        43 slew and 2 fanout
                    violators (scan-enable tree           violations: 21 cells
                    included, case analysis lifted)       resized, 23 buffers;
                                                          no setup violation
hold, fast          hold -0.136 ns (-0.475 ns in all)     24 hold buffers; no
                                                          electrical violation
==================  ====================================  =========================

With both corners loaded, the o05 ECO had read hold -0.061 ns before its
repair on the same database; one corner loaded gives sign-off's choice of
reference pin for the port budgets at each corner.

160 nets were unrouted for the route (114 touched by the setup step, the rest
by the hold step); no trunk was touched, so the trunk session had nothing to
route.

2. Route
========

The signal session held the 380 trunks. After its 24 iterations two shorts
stood on Metal5, both with the trunk ``delaynet_5_clk`` at y = 1,040.6 to
1,041.0 um, just north of bank 3's edge (1,040.0 um): ``net10913`` (a buffer
in the north band driving ``u_delay.row_offset[2]`` and two diodes in the
east column) and ``net8742`` (a buffer chain in the east column). The trunk
runs east along the bank's edge on Metal5 to the column; Metal4 is
obstructed over the banks, so a signal net coming south out of the band must
turn onto Metal5 in that strip, and the held trunk cannot give way. Routing
both signal nets again, twice, gave the same two shorts, and the stage
stopped. In run o05 the same trunk and the ECO's route of that run met no
such conflict; the nets changed with the repairs.

3. Not done
===========

Rerouting the trunk together with the two nets needs a trunk session in the
middle of the ECO's route, which the stage does not have. The partition's
misses of run o05 therefore stand in ``signoff/pending``.
