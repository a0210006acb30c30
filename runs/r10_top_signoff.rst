=====================================================================
r10 Top on the o09 partition, trunks held as FIXED wires and blockages
=====================================================================

The top was routed again from run r09's global route (same clone and
build folder, ``7_global_route.odb`` of commit 3b4ba29, whose stages up to
global route the later commits do not change) with the route and ECO
stages of commit 6044c40, on the views of the o09 partition (``make
LEVEL=moose_tdl THREADS=8 PARTITION_STAGE=views gds``, the partition's
views held with ``-o``), and signed off with ``signoff run
signoff/moose_tdl.toml -j 6 --record`` at commit ea8b173 (the same flow;
the pending list without the top's rows).

1. The change: how a routed trunk is held
==========================================

Up to run r09 the signal sessions held each routed trunk as a routed wire
without guides, with patches over its Metal4 and Metal5 segments. The
router read that wire at the layer's default width and could rip it up
and rewrite it; the wire put back after the pass was not the one that the
signal nets had been routed against (run r09 found signal wires laid
through a trunk's via stack and a trunk's Metal5 segment). Read in the
router's source: the router reads a net as fixed when the first path of
its wire is of FIXED type, never rips it up, and skips it when it writes
the database; a blockage is a fixed shape.

Commit 68dd62d held each routed trunk as routing blockages of its
segments and vias (widened on Metal4 and Metal5 by the trunk rule's
spacing less the layer's minimum, 0.21 um, so that other nets keep the
rule's 0.42 um), with the net marked special and its wire set aside. Its
signal session converged to no marker in 9 minutes and then crashed as the
router wrote access points (signal 11 in ``dbITerm::setAccessPoint``, the
crash that the special-wiring hold of run r08 met); no database was
written. Commit 6044c40 keeps the blockages and gives the trunk, instead of
the special mark, a copy of its wire that opens with a FIXED path (a
rectangle on its first segment) and goes on with every path of the wire,
patches included. After each session the blockages are removed and the
trunk's own wire is put back. A session check on r09's ECO database: 194
held trunks gave 9,157 blockages, every copy read as FIXED, and each wire
after release had the same segments and vias as before; in the final
database of this run no wire is FIXED, no signal net is special and the
block has its 6 blockages of the floorplan alone.

2. Layout
=========

====================  ===========================================================
Stage                 Result
====================  ===========================================================
trunk session         194 trunk nets routed alone on Metal4 and Metal5, markers
                      370, 4, 3, 0; one antenna round (1 trunk, routed again
                      to no marker) (150 s)
signal session        markers 7,899, 947, 807, 24, 1, 1, 0 over seven
                      iterations (1,087 s; r09: 2,911 s and 26 iterations);
                      after the route setup +1.119 ns and hold -0.108 ns
ECO, setup at slow    146 slew violations, 118 cells resized, 31 buffers in
                      52 nets; no setup violation; 361 nets touched
ECO, hold, 2 corners  6 endpoints, 3 hold buffers, hold +0.058 ns after repair;
                      no delay cell on ``tick``; 365 of 18,865 nets routed again
ECO trunk session     every trunk kept its wire
ECO signal pass       markers 3,142, 287, 224, 0; one antenna round (9 nets
                      routed again; markers 452, 42, 27, 0); no marker against
                      a held trunk, so no trunk went back (977 s)
final, one corner     setup +0.166 ns at slow aged, hold +0.054 ns at fast
====================  ===========================================================

The layout stages took 18 minutes from the start of the trunk session to
the GDS (r09's route alone took 48 minutes). The top's trunk report
(``scripts/trunk_report.py`` on ``9_final.odb``) lists 130 trunk nets and
no exception.

3. Sign-off
===========

A first ``signoff run signoff/moose_tdl.toml -j 8 --record`` at commit
6044c40 failed only where the pending list still held the top's rows of
run r07 (levels, setup, routing, DRC and LVS shorts): each such check
passed and asked for its row to go ("nothing fails under the pending row
... remove the row"). Commit ea8b173 removed the rows, and the run was made
again at that commit:

SIGNOFF PASS, 29 checks (signoff 1.6d; lock, frozen, rebuilt, faults and
record apply to release runs only). Among them: DRC 0 markers (2,542 s),
LVS clean, routing (0 router markers), antenna, levels (the partition's
passing run o09 in the same build), electrical, IR 0.097%, equivalence,
gate-level simulation and the die-area goal (6,793,298 um2).

===========================  ===========  ===========  ===========
Corner, mode                 Setup        Hold         The ECO's
===========================  ===========  ===========  ===========
slow aged, func              +0.1658 ns   +0.2114 ns   +0.166 ns
typ, func                    +2.1369 ns   +0.1331 ns
fast, func                   +2.9461 ns   +0.0543 ns   +0.054 ns
slow aged, shift             +4.5229 ns   +0.2114 ns
===========================  ===========  ===========  ===========

The ECO's one-corner figures agree with sign-off's within 1 ps at both
corners. Cells 290,549 um2, wire 1,898 mm, power 283.5 mW (256.5 mW of it
in the SRAMs).

4. Flat checks
==============

``make flat-timing flat-clock`` ran in the same build on the netlists and
parasitics of the two sign-off runs (o09 partition, r10 top), after the
recorded sign-off run (record f04_flat_checks.rst).

5. Release bars
===============

``signoff run signoff/moose_tdl.toml --release -j 6 --out ...`` was run
from the working checkout (the locked limits beside it, ``build`` linked
to this run's build folder) at commit b2945f5: SIGNOFF PASS, 31 checks,
lock and record among them (rebuilt, frozen and faults not applicable).
While it ran, a ``make -n signoff-steps`` in the same checkout started the
partition's own ``signoff run --record`` (make runs a recipe line that
calls ``$(MAKE)`` even under ``-n``, and that line also held the sign-off
command); it replaced the copy of o09's recorded run in the build folder
with a new run of the same layout, which passed and was then stopped in
the top's dry run. The partition's folder was restored from o09's release
run, and the top's release run was made again, started at commit b2945f5
with a clean tree (commit 46b1ae4, which changes the Makefile's sign-off
recipe alone, was made while it ran): SIGNOFF PASS, 31 checks.
These release runs judge the layouts of runs o09 and r10; release 1.0
is not made (see the README).

6. Open
=======

* The trunk session of the route stage is unchanged, and 3 of the 4 trunks
  still reach their partition clock pins with a short Metal4 jog (run
  r09); sign-off's DRC, LVS and routing checks pass with them.
* The route stage ran on r09's global route, built at commit 3b4ba29; the
  stages up to global route are the same at commit 6044c40, but this top
  was not built from synthesis in one go at that commit.
