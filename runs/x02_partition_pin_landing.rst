======================================================
x02 Trunk check over every clock tree, and pin landing
======================================================

Probe p1 built the top on this machine from a clean clone of commit
80a385e (the flow of release 1.1) with ``THREADS=4`` and the partition's
placement views (``PARTITION_STAGE=abstract``, the default of a top-only
make), up to the top's trunk session (``8_route_trunks.odb``). It is not the
release layout: the partition under it is placed, not routed. Later parts
of the same probe (p1c, p1d) took the landing of section 3 into that clone
and went on from the top's trunk session. No database of the probe is kept.

1. What the trunk check did not read
====================================

The trunk check of ``make signoff`` walked the tree below ``clk`` alone,
and counted as a trunk only a net whose every load is a tree buffer. At the
top that left out the 59 trunk nets of the ``pclk`` tree and the four nets
from the top's last buffers into the partition clock pins (``net6902`` to
``net6905`` in p1), to which ``flow/cts_top.tcl`` gives the trunk rule.

The check was rewritten (commit e7120e5): ``--port`` is given once per
clock port of the level, each tree is reported with its own count, and a
load on a partition's clock pin ends a trunk as a tree buffer does. On p1's
trunk session, with the global route log::

    port clk: 127 trunk nets, 4 with exceptions
    port pclk: 59 trunk nets, 0 with exceptions
    186 trunk nets, 4 with exceptions, ports clk pclk (rule and routing from wires)

The four exceptions are the nets into the partition clock pins, each
"Metal4 wire 0.20 um wide". ``net6902`` (u_path0) read from the database:
the pin is 0.20 x 0.80 um on Metal4 at x = 255.26 to 255.46 um, y = 1,542.2
to 1,543.0 um; the wire leaves the pin's access point (255.36, 1,542.87) at
0.20 um, runs 0.48 um east and 1.89 um north at that width, and carries the
rule's 0.40 um from (255.84, 1,544.76) on to the buffer. ``net6904`` and
``net6905`` have the same form; ``net6903`` runs 1.89 um north at 0.20 um
without the jog. This is the detailed router's auto-taper of a
non-default-rule net near its pins; the installed OpenROAD (26Q2) has no
command that turns it off for a net.

2. Bad inputs
=============

``tests/trunks/damage_trunk.py`` adds 20 um of wire over the middle of the
longest Metal4 or Metal5 segment of a ``pclk`` trunk: on Metal3 (case
``metal3``), or on the segment's own layer at minimum width (case
``width``). On p1's trunk session both cases damaged the root net ``pclk``
at (1,722.72, 1,721.24) to (1,722.72, 1,741.24) um. The check as it was
before e7120e5, run as ``make signoff`` ran it (no ``--port``), passed
both damaged copies (``123 trunk nets, 0 with exceptions``, exit 0). The
new check failed both, on that net::

    0  pclk  2  clock_trunk  0.40/0.42  0.40/0.42  Metal3 20 Metal4 194 Metal5 121  20 um on Metal3 away from its pins
    0  pclk  2  clock_trunk  0.40/0.42  0.40/0.42  Metal4 214 Metal5 121            Metal4 wire 0.20 um wide

``make test-checks`` runs these two cases on the routed top of each
``make signoff``. It needs the clean top's ``pclk`` tree without exception,
then each damaged copy must fail with the ``pclk`` count one exception
higher, the ``clk`` count unchanged and the damaged net's own row flagged.
Run by hand on p1's trunk session (clean ``clk`` count 4 exceptions, as
above), those steps passed.

3. Landing
==========

``land_partition_pins`` (``flow/trunk_route.tcl``) runs at the end of every
trunk session at a level with partitions. For each trunk with a partition
clock pin it replaces the narrow paths that lead the wire from the pin with
the rule's width, straight from the pin's access point along Metal4 (the
layer runs north and south) and then across to the point where the narrow
lead ended. The rest of the wire is written back as it was, vias and patch
rectangles included. The partition's abstract opens its Metal4 obstruction
0.82 um on each side of the clock pin and keeps it 0.67 um below the
access point, so the landing lies 0.72 um from the obstruction at the side
and 0.47 um below, against the rule's 0.42 um; the procedure checks that
spacing and the spacing to the other trunks, and leaves a wire with a
warning where either fails.

The first form (commit 7c07ee0) wrote the turn as one path of three points.
In p1b's signal session the detailed router read three of the held
landings as diagonals (DRT-1010 on ``net6902``, ``net6904`` and
``net6905``), and for ``net6903`` the landing joined the rule's paths at
the first point of the first of them rather than where the router's lead
had ended. The run was stopped. The second form (commit c63db68) writes one
straight path per segment and joins where the lead ended.

p1c, with the second form, from the top's global route (6 threads):

==========================  ====================================================
Step                        Result
==========================  ====================================================
trunk session               187 trunk nets routed, 4 landed (154 s)
trunk check on              port clk: 127 trunk nets, 0 with exceptions;
``8_route_trunks.odb``      port pclk: 59 trunk nets, 0 with exceptions
signal session              no DRT-1010; 0 violations at the end (1,064 s)
trunk check on              port clk: 127 trunk nets, 0 with exceptions;
``8_route.odb``             port pclk: 59 trunk nets, 0 with exceptions
==========================  ====================================================

Each landed wire now reads, for ``net6902``: 0.40 um from (255.36,
1,542.87) to (255.36, 1,544.76), 0.40 um to (255.84, 1,544.76), then the
router's paths of the rule.

p1d then ran the top's ECO stage on p1c's route (6 threads, 1,170 s for its
signal route). Its trunk session found every trunk routed ("Trunk pass:
every trunk is routed"), its signal pass ended with 0 violations and no
DRT-1010, and the trunk check on ``9_eco.odb``, with the global route log,
read ``port clk: 127 trunk nets, 0 with exceptions`` and ``port pclk: 59
trunk nets, 0 with exceptions``. The probe stopped there: on placement
views the top has no GDS, so no sign-off DRC of the landing was run on it.
The one-go run of commit c63db68 is the first to do so.

4. Pin rows
===========

Run g22 stopped in the top's signal session with four markers at two
partition pins under a top trunk that the trunk session had laid along
u_path1's edge (record g22). The trunk session now blocks Metal4 and
Metal5 from each partition's edge to 3 um above it, open 3 um either side
of its clock pin, while it routes (``pin_row_blockages`` in
``flow/trunk_route.tcl``; 16 blockages at the top).

Probe p2 took g22's build folder, both levels, with that change (the
partition's stamps rewritten for ``flow/trunk_route.tcl``, which does
nothing at the partition, so that only the top's route ran again) and
routed the top from g22's global route with 8 threads:

==========================  ====================================================
Step                        Result
==========================  ====================================================
trunk session               220 trunk nets routed to 0 violations, 4 landed;
                            over u_path1's pin row only the landed clock
                            trunk ``net6874`` remains
signal session              0 violations (g22: 4 through 20 iterations);
                            stage 882 s; after the route setup +1.439 ns and
                            hold -0.098 ns at the stage's own timing, before
                            the ECO's hold repair
trunk check on              port clk: 160 trunk nets, 0 with exceptions;
``8_route.odb``             port pclk: 59 trunk nets, 0 with exceptions
==========================  ====================================================

The probe's ECO stage then ran with 8 threads. Its first trunk session
routed the trunks that its repairs had opened, landed the four partition
trunks again and ended clean; the trunk check on its ``9_eco_trunks.odb``
read ``port clk: 160 trunk nets, 0 with exceptions`` and ``port pclk: 59
trunk nets, 0 with exceptions``. Its two signal passes logged 0
violations each. The stage had not written ``9_eco.odb`` when this record
was written, and the GDS stage and sign-off were not run on the probe.

5. Sign-off DRC of the landing
==============================

Probe p2 went on in its clone, brought to commit 7a81d12 (flow files as
p2 had them), with ``THREADS=7``: the ECO stage again from p2's
``8_route.odb`` (the first ECO had been stopped before it wrote
``9_eco.odb``), then the GDS stage and the top's sign-off (``signoff run
signoff/moose_tdl.toml -j 4``, without ``--record``; the partition's run
beside it is g22's).

==========================  ====================================================
Step                        Result
==========================  ====================================================
ECO                         trunk session: every trunk routed; signal pass and
                            three antenna rounds (7, 2 and 2 nets routed
                            again) each ended with 0 violations; signal
                            route 1,530 s
GDS stage                   layer-by-layer count: no gate shape flagged
                            (1,464 s); stage timing setup +0.290 ns at slow,
                            hold +0.104 ns at fast
trunk check on              port clk: 160 trunk nets, 0 with exceptions;
``9_final.odb``             port pclk: 59 trunk nets, 0 with exceptions
top sign-off                ``SIGNOFF FAIL moose_tdl``: 29 passed, failed:
                            drc (setup +0.28997 ns, hold +0.07258 ns)
==========================  ====================================================

The DRC failure is rule M4.b, Metal4 space or notch of 0.21 um, 8 markers
at y = 1,542.50 to 1,542.67 um, two at each partition clock pin (u_path0:
x = 255.16 to 255.26 and 255.46 to 255.56 um; the same 0.1 um either side
of the pins of u_path1 to u_path3). The partition's own trunk (its net
``clk``) comes up to the pin on Metal4 at the rule's 0.40 um and ends at
y = 1,542.50 um, 0.3 um into the 0.8 um pin; the landing's 0.40 um began
at the pin's access point, 1,542.87 um, with half its width of extension,
so at 1,542.67 um. Between the two only the 0.20 um pin joined them, and
on each side of it lay a notch 0.17 um high. The top's database sees the
partition only through its abstract, so the router's own check and every
stage before the sign-off DRC passed it; release 1.1, whose top trunk kept
the router's narrow lead, had no such notch.

The landing now starts at the partition's edge (commit f3dc0b5): its first
point is the pin's outer end (1,543.00 um), so its wide metal reaches
0.20 um into the pin, and the notch is 0.30 um high. The partition's
obstruction lies 0.60 um below it.

Probe p3 checked the change on the same partition: a clone of commit
f3dc0b5 with a copy of p2's build folder (the stage stamps rewritten for
``flow/trunk_route.tcl`` and the partition's files dated before the top's,
so that the top alone ran again from its global route), ``THREADS=7``,
beside run g24.

==========================  ====================================================
Step                        Result
==========================  ====================================================
trunk session               4 landed, each from the partition's edge, for
                            ``net6873``: Metal4 at 0.40 um from (255.36,
                            1,543.00) to (255.36, 1,544.76), then the rule's
                            paths (159 s)
signal session              0 violations (944 s)
ECO                         every trunk routed; signal pass and three antenna
                            rounds (7, 2 and 2 nets) each with 0 violations
GDS stage                   layer-by-layer count: no gate shape flagged;
                            stage timing setup +0.290 ns, hold +0.104 ns
trunk check on              port clk: 160 trunk nets, 0 with exceptions;
``9_final.odb``             port pclk: 59 trunk nets, 0 with exceptions
top sign-off                ``SIGNOFF PASS moose_tdl: 30 passed``, DRC 3 of 3
                            items (2,310 s); setup +0.28997 ns, hold
                            +0.072574 ns
==========================  ====================================================

Sign-off ran without ``--record`` and beside g22's partition run, so it
is a probe, not a sign-off of the commit; run g24 is that.
