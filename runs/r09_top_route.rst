=======================================================
r09 Top on the o09 partition, pins on the track grid
=======================================================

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
                            the 25th iteration, and the 26th ran on one thread
                            for more than 15 minutes
==========================  ====================================================

At the partitions' clock pins (read with a short OpenROAD query of
``8_route_trunks.odb`` that lists each trunk's shapes within 3 um of the
pin), the trunk of u_path1 now comes straight down onto
its pin; those of u_path0, u_path2 and u_path3 still reach the pin with a
Metal4 jog from the next track or two, so the floorplan change removed the
off-track pin but not every jog. The spacing marker of a trunk with itself
that stood through runs r07 and r08 did not appear.

2. Open
=======

The signal session did not settle: Recheck markers, regions that the router
revisits, rose and fell round held trunks after every real marker was gone,
and one iteration stalled on a single thread, as in run r08. The route
stage has no way to hand a held trunk back to a trunk session, which the
ECO's route has (run e03); with it the route would stop the signal session
once only markers on held trunks remain, reroute those trunks round the
signal nets and route the signal nets again. That is not written yet. The
run was stopped there; no ECO, GDS or sign-off of this layout exists.
