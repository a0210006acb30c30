=====================================================================
g01 make signoff from a clean clone of 6044c40 (stopped in the ECO)
=====================================================================

``make signoff`` (the Makefile's defaults: 8 threads per stage, sign-off
with 4 jobs) was started at 10:24 in a fresh clone of commit 6044c40 with
an empty build folder under ``/var/cache``. Two earlier starts of the same
kind were stopped before their route stages: one at commit 68dd62d, whose
trunk hold crashed the router (run r10), and one at 6044c40 with 6 threads,
restarted with the defaults so that the run is the plain command.

The partition's stages ran as below (seconds of wall time at 8 threads,
figures from the stage reports).

=================  =======  ======================================================
Stage              Time     Result
=================  =======  ======================================================
synth to scan      299
clock tree         362
routed balance     481
global route       744      0 overflow
trunk session      229      markers 990, 15, 7, 0; one antenna round (44, 1, 0)
signal session     2,403    markers 11,671, 5,109, 4,327, 266, 2, 2, 0; setup
                            +0.075 ns and hold -0.245 ns after the route
ECO, setup         54       51 cells resized, 53 buffers in 60 nets; no setup
                            violation
ECO, hold          61       20 endpoints, 19 hold buffers; 330 of 26,002 nets
                            routed again
ECO trunk session  1        every trunk kept its wire
ECO signal pass    stopped  380 held trunks as 16,439 blockages; markers 2,527,
                            488, 391, 100; the fifth iteration then ran on one
                            thread from 11:55 to about 13:50 (5 markers), and
                            the later iterations went on at 2 markers each
                            until the run was stopped
=================  =======  ======================================================

With the trunks held as FIXED wires and blockages, the partition's route
stage converged in seven iterations, as the top's did in run r10. The
ECO's signal pass did not: one worker of its fifth iteration did not end.
Run o09's ECO pass (the earlier hold, on o06's route) had one iteration of
16 minutes on few threads as well.

A probe took the ECO's input (``9_eco_trunks.odb``) in a session of its
own and ran the same signal pass for its first four iterations (6
threads): the same 2,527, 488, 391 and 100 markers. The 100 markers (75
shorts, 25 spacing; Metal2 40, Metal4 40, Metal3 15, Metal5 5) all lie in
one area, x = 706 to 754 um and y = 707 to 850 um: east of the SRAM
macros' edge (x = 695 um), at the mouth of the pin channel between
``u_bank2`` and ``u_bank3``, among ``u_crossbar``, ``bank_capture`` and
channel-driver nets, with signal wires laid over the partition's Metal4
``VDD`` straps. No marker names a held trunk or a blockage.

Two probes then ran the pass on the same input side by side (6 threads
each), one with the trunk hold of commit 6044c40 and one with the hold of
the commit before 68dd62d (a routed wire without guides, which the router
may rewrite). The first gave the same 2,527, 488, 391 and 100 markers and
its fifth iteration again ran on one thread, holding 4.1 GB, for as long as
it was watched (over 5 minutes); the second gave 2,756, 565, 474, 142 and
48 markers, its fifth iteration taking 3 minutes. Eighteen trunk nets have
shapes within x = 700 to 760 um and y = 700 to 860 um (read from the ECO's
input): vertical Metal4 trunks to the channel's clock gates and SRAM clock
buffers and horizontal Metal5 trunks along it. Held fixed, and widened by
the rule's spacing, they leave the channel mouth's Metal4 and Metal5 too
little room for the ECO's reroute, which the earlier hold made by letting
the router move trunks (the way that hid shorts at the top, run r09).

Open: the ECO's signal pass on a freshly routed partition must end before
``make signoff`` can run in one go. Next: spread the trunks that meet at
that channel mouth (the clock tree's gates and their trunks), or route the
ECO's nets there before the trunks are held, and keep the check that a
held trunk is never rewritten.
