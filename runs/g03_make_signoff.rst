==============================================================
g03 make signoff at e005b6a, and the guides cut at gcell lines
==============================================================

Run g03 is ``make signoff`` from a clean clone of commit e005b6a (the
mouth keep-out of run g02) with an empty build folder, started at 15:28
with the Makefile's defaults (8 threads a stage).

1. Synthesis does not repeat
============================

g03's partition differed from g02's from the first stage on. The two
synthesized netlists (``1_synth.v``) hold the same cells, and are equal
line for line once the internal numbers of ABC's nets (``_17195_`` and the
like, in ``u_gain``) are masked, but those numbers differ. That is the only
difference found between them, and every later stage differed: the route stage's signal
session gave 11,481, 5,182, 4,127, 239, 2, 1, 1 and 0 markers (g02: 11,671,
5,109, 4,327, 266, 2, 2, 0). A run at a fixed thread count therefore does
not repeat the layout of an earlier one, and run e08's convergence could
not carry over to g03. Six further syntheses of commit 41d8a4e, in two
clones side by side, ran in pairs: at 1 thread (``YOSYS_MAX_THREADS`` and
``read_slang -j`` follow ``THREADS``), at 8 threads with the address-space
randomization off (``setarch x86_64 -R``), and at 1 thread with it off,
one after the other. Each pair gave two netlists of the same cells with
different numbers. Five syntheses in one clone, one after the other at 8
threads, gave two variants (four of one, one of the other). The cause is
not found, and it is listed as open.

2. The stall, again
===================

g03's ECO moved one cell out of the bank0/bank1 mouth and none out of the
bank2/bank3 mouth; its hold session changed 23 cells, and 334 of 26,000
nets were routed again. The signal pass gave 2,550, 498, 395 and 74
markers, and its next iteration, the router's first with at most 100
markers, a "guides tiles" iteration, ran on one thread, growing to 5.9 GB,
from about 16:00 until the run was stopped at 16:14.

In that iteration each worker is a global-route guide of a net in a marker
(only the guides that meet the marker), and guides of one direction that
touch are merged into one box. The partition's 187,027 guides include
21,086 longer than 20 um, the longest 835 um: each is a whole straight run
of the global route. Markers gathered near a channel mouth thus take in the
long upright guides of the east column, and their merged box becomes one
worker over much of the column.

3. The fix: guides cut at the gcell lines
=========================================

Commit 41d8a4e cuts each guide, before the ECO's signal pass, at the gcell
lines (7.2 um) into pieces one gcell long that cover the same area
(``cut_guides_at_gcells`` in ``flow/trunk_route.tcl``, called by
``flow/eco_route.tcl``); 59,782 guides were cut on g03's ECO input. A probe
ran the signal pass on g03's ECO input (``9_eco_trunks.odb``) with the cut
guides, 6 threads:

===========  ==============================================================
Iterations   Markers after each
===========  ==============================================================
0 to 3       2,514, 484, 380, 85 (optimization)
4, 5         60, 60 (guides tiles; the fifth, which stalled uncut, took
             under a minute)
6            2 (stubborn tiles, on all threads, about 6 minutes)
7 to 16      2 in each of five more tiles iterations, then 0
===========  ==============================================================

The pass ended with no marker after 903 s.

The cut changes the router's first iterations a little (2,514 markers in
the first against 2,550 uncut), since the router reads the guides for more
than the tiles iterations.

4. Next
=======

Run g04, ``make signoff SIGNOFF_THREADS=10`` from a clean clone of commit
41d8a4e with an empty build folder, started at 16:26.
