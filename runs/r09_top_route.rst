=================================================================
r09 Top on the o09 partition, pins on the track grid; ECO stopped
=================================================================

The top was laid out again from synthesis at commit 3b4ba29, in the clone
of run r08, on the views of the o09 partition (``make LEVEL=moose_tdl
THREADS=8 PARTITION_STAGE=views route``, the partition's views held with
``-o``). Commit 3b4ba29 moves the partitions to x = 19.2 um with a pitch of
921.6 um (channels of 39.6 um), so that every partition pin, which lies on
the partition's own Metal4 track, lies on the top's Metal4 tracks too
(pitch 0.48 um from the die's origin). At 19 um and 40 um the pins lay
0.28, 0.20, 0.12 and 0.04 um off (run r08).

1. Layout
=========

==========================  ====================================================
Stage                       Result
==========================  ====================================================
placement                   worst setup slack +0.404 ns (125 s)
clock tree                  setup +0.046 ns, hold +0.051 ns after repair; flat
                            sinks 3.466 to 3.934 ns at slow (spread 0.468 ns),
                            1.367 to 1.613 ns at fast (186 s)
global route                0 overflow (Metal3 42.1%, Metal5 31.2% used);
                            setup -0.203 ns and hold -0.002 ns before repair,
                            +0.016 ns and +0.050 ns after it (91 s)
trunk session               194 trunk nets routed with no marker, one antenna
                            round (1 trunk) (202 s)
signal session              from 12,227 markers to 21 by the 17th iteration,
                            every one a Recheck marker from then on (no
                            spacing or short marker); 143 Recheck markers after
                            the 25th iteration; the 26th ran on one thread for
                            about 20 minutes; the session then settled and
                            ended with no marker (stage 2,911 s); after the
                            route, setup +1.119 ns and hold -0.108 ns
==========================  ====================================================

At the partitions' clock pins (read with a short OpenROAD query of
``8_route_trunks.odb`` that lists each trunk's shapes within 3 um of the
pin), the trunk of u_path1 now comes straight down onto
its pin; those of u_path0, u_path2 and u_path3 still reach the pin with a
Metal4 jog from the next track or two, so the floorplan change removed the
off-track pin but not every jog. The spacing marker of a trunk with itself
that stood through runs r07 and r08 did not appear.

2. ECO
======

The ECO of the same commit followed. Its setup session (slow alone) read
setup +0.125 ns, moved 4 tie cells, repaired 158 slew items (123 cells
resized, 33 buffers in 55 nets) and found no setup violation. Its hold
session (both corners, 0.1 ns setup margin) read hold +0.039 ns and put in
4 hold buffers (hold +0.056 ns after repair), with no delay cell on
``tick``; 381 of 18,868 nets lost their wires. The ECO's make was stopped
by mistake during its trunk session (the route stage was being started
again with a change that was then taken back, commit bcb7465), and
``8_route.odb`` was deleted with it; the ECO went on from the saved
``9_eco_repaired.odb`` with the Makefile recipe's later steps run by hand
in the same order.

The ECO's signal pass ended at its 24 iterations with 21 Recheck markers on
four held trunks (``clknet_1_0_4_clk``, ``clknet_5_8_1_clk_regs``,
``clknet_5_19_1_clk_regs``, ``clknet_5_21_1_clk_regs``), which went back to
a trunk session as the ECO now does. That trunk session failed with 19
markers, none at those four trunks:

* 11 Metal4 spacing markers of the clock trunks of u_path2 and u_path3
  (``net6911``, ``net6912``) with themselves and with the partition
  instance at their clock pins, where the trunks reach the pins with jogs;
* 2 Metal4 and 2 Metal5 spacing markers and 6 shorts (Metal3, Metal4,
  Metal5) between held signal nets and held trunks within about 25 um of
  the clock pins of u_path2 and u_path3 (for example ``net6368`` with
  ``net6915`` on Metal3 at (3,020.6, 1,555.6) um, ``path_error[13]`` with
  ``clknet_1_1_4_clk`` at (3,018.6, 1,564.0) um).

Neither the route stage's signal session (no marker) nor the ECO's signal
pass (Recheck markers elsewhere) reported these shorts, and they lie where
run r07's sign-off found its shorts and spacing errors, beside partition
clock pins. The signal sessions therefore do not see every shape of a held
trunk near a partition's clock pin, while a trunk session does. No
``9_final`` database, GDS or sign-off of this layout exists.

A query of ``9_eco_reroute.odb`` (the database that the ECO's signal pass
wrote) shows two of the shorts as plain overlaps. The trunk ``net6915``
drops from Metal4 to a cell pin through a Via1 to Via3 stack at
(3,021.12, 1,555.68) um, and the signal net ``net6368`` runs straight
through the stack's Metal3 enclosure on Metal3 from x = 3,007.1 to
3,028.9 um. The trunk ``net6914`` has a double-width Metal5 segment from
x = 2,099.8 to 2,102.6 um at y = 1,562.2 to 1,562.6 um, and the signal net
``net6414`` runs on Metal5 at y = 1,562.3 to 1,562.5 um from x = 1,715.4
to 2,285.4 um, through it. A router that saw those trunk shapes would have
marked both, so the signal sessions did not see them at all, not merely
their width.

A probe session then took ``9_eco_trunks.odb`` (the ECO's input to its
signal pass), held the trunks as the signal pass does, ran the detailed
router for 8 iterations (11 Metal4 spacing markers left) and compared each
held trunk's wire before and after. 4 of the 194 held trunks came back
changed, the four that reach the partitions' clock pins (``net6909`` to
``net6912``): their default-width jog pieces at the pins came back at the
rule's double width. The router therefore rewrites held trunks, which the
flow assumes it never does, and the wire put back after the pass is not
the one that the signal nets were routed against. The probe did not show
whether this is how the shorts above arose: the nets ``net6368`` and
``net6414`` were routed again in it away from the two places, and no
marker named them or the trunks ``net6914`` and ``net6915``.

3. Open
=======

* Find why the signal sessions do not see some shapes of a held trunk (a
  via stack and a Metal5 segment above), and hold the trunks so that the
  router sees each shape; the special-wiring hold of commit 4fa94ba crashed
  the router (run r08).
* Land each trunk straight on its partition clock pin: 3 of the 4 still jog
  although the pins now lie on the track grid.
* A trunk session after each signal pass, with every net held, reports the
  hidden shorts; until the hold is faithful it can stand as the check that
  stops the stage.

