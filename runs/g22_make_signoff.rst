=============================================
g22 make signoff at commit c63db68 (failed)
=============================================

Run g22 is ``make signoff SIGNOFF_THREADS=8`` in a fresh clone of commit
c63db68 (the trunk check over every clock tree, commit e7120e5, and the
landing on the partition clock pins, record x02), with an empty build
folder (``/var/cache/moose-tdl/g22_build``) and an empty HOME, on a
machine that replaced the one of runs g19 and g20. It started at 17:18 on
2026-12-23 and ended after 8,904 s with status 2. Probes p1 (record x02)
and r1 (below) ran beside it for part of the time. It is not signed off.

1. Partition
============

The partition was built, signed off and checked in full::

    tdl_path  figures: synth_cells=21750 cell_area_um2=3.4647e+05
      wire_length_um=1.3017e+06 power_mw=66.174 period_ns=8.51
      setup_slack_ns=0.1411 hold_slack_ns=0.022167 timed_endpoints=7126
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS tdl_path: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record
    PASS  antenna-strict: no gate shape flagged          tdl_path 9_final.gds
    port clk: 728 trunk nets, 0 with exceptions          tdl_path
    PASS  utilization 52.0% (target 52%, pass from 50% to 54%)
    SCAN-SHIFT PASS: 4 chains, 1460 flip-flops
    ABSTRACT PASS: tdl_path, 18 of 18 checks passed

The partition is not g19's. Its netlist and scan database have g19's
sums (``1_synth.v`` ef847f369fe9b431, ``5_scan`` 2111b4a03fc4965d), but
from the tree on it differs (``6_cts_balanced`` c35568a3fa84d125 against
g19's ac92020c69496095; ``9_eco`` 0dcf65a880a7bed1 against
d892aaa8e59140cd), and no flow file of those stages changed between
7d00277 and c63db68. The same flow therefore gives another tree on this
machine; the cause was not looked for. Sign-off hold is +0.0222 ns
(g19 +0.0255 ns), setup +0.1411 ns (g19 +0.1403 ns).

Stage times of the partition (s): synth 79, place 100, clock tree 207,
routed balance 82, global route 362, trunk session 197, signal session
2,257.

2. Top
======

The top's trunk session landed all four trunks into the partition clock
pins (``net6873`` to ``net6876``, 138 s). Its signal session then stopped
the run: "FLOW-ERROR: detailed route left 4 violations" (1,566 s), the
four unchanged from the 48th to the 64th iteration, all on Metal4 at
u_path1's north edge::

    Metal Spacing  net5551 with obstructions   (1120.635, 1543.565) - (1120.700, 1543.600)
    Short          net5551 with obstructions   (1120.700, 1543.510) - (1120.730, 1543.600)
    Short          path_data[155] with u_path1 (1271.900, 1542.980) - (1272.100, 1543.000)
    Short          path_data[155] with u_path1 (1271.900, 1542.980) - (1272.380, 1543.000)

Read from the trunk session's database: the top trunk
``clknet_3_3_1_clk_regs`` comes down on Metal4 at x = 1,120.12 to
1,120.52 um, runs 153 um east on Metal5 at y = 1,543.72 to 1,544.12 um,
0.72 um above the partition's edge, and goes up on Metal4 at x = 1,272.76
to 1,273.16 um. Each Metal4 drop lies 0.18 um beside a partition pin
(``cfg_gain_q[5]`` at 1,120.70 to 1,120.90 um, driven by ``net5551``, and
``out_data[27]`` at 1,272.38 to 1,272.58 um, net ``path_data[155]``), and
the Metal5 run covers both pins, so the signal session, with the trunk
held as blockages, found no legal access to them. The markers are those
two pins' access wires against the held trunk and against the partition.

Probe r1 built the top with the flow of release 1.1 and the mended check
(commit e7120e5, no landing) on g22's routed partition (its stage stamps
rewritten for the one changed flow file, ``flow/trunk_route.tcl``, which
does nothing at the partition) with ``THREADS=6``. Its signal session
stopped with the same four markers at the same places. The landing is
therefore not their cause, and release 1.1's flow fails in the same way
on this machine's partition.

Every check that needs the top could not run: the top's sign-off
(``SIGNOFF FAIL moose_tdl``: no layout), its antenna count ("no GDS"), the
trunk report of the top, flat timing and flat clock, ``make test-checks``
(its inputs missing) and the top's hand-off. Four-state and both scan
shift simulations passed.

3. Mended check on the release layout
=====================================

No layout of release 1.1 exists on this machine, and neither g22 nor r1
reached a routed top, so the mended trunk check has not run on a full top.
On probe p1 (release 1.1's flow on the partition's placement views) it
read the ``pclk`` tree without exception and the four nets into the
partition clock pins with 0.20 um Metal4 (record x02).

4. Next
=======

The trunk session keeps the trunks off each partition's pin row: routing
blockages on Metal4 and Metal5 from the partition's edge to 3 um above it,
open over its clock pin, for the length of every trunk pass. On g22's
global route it gives a top signal session without a marker and no trunk
exception at either clock port (probe p2, record x02, section 4). A new one-go ``make
signoff`` of that commit is the run that closes the trunk items.
