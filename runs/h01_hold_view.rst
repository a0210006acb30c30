===================================================
h01 Partition hold repair on the kit's ranged view
===================================================

Since commit 1299734 sign-off reads the kit's fast standard-cell view with
its pin capacitance ranges, while the partition's ECO repairs hold on a
run-time copy of that view without them (``use_nominal_fast_view`` in
``flow/eco_nets.tcl``). Release 1.1 (run g19) signs the partition off at
hold +0.0255 ns against the flow's margin of 0.05 ns. This probe asks how
much of the 25 ps the view explains.

Set-up: a clone of commit 7d00277 with one change, not kept: the hold
session of ``flow/eco.tcl`` (``ECO_STEP=hold``) no longer calls
``use_nominal_fast_view``, so its fast corner reads the kit's view with the
ranges. The setup session, the ECO's routing and its routed report, and the
antenna stage are unchanged and still read the copy without ranges. The
build folder started as a copy of g19's partition folder, so the stages up
to ``8_route`` are g19's; ``make LEVEL=tdl_path THREADS=4 gds`` redid the
ECO and the antenna stage, beside run g20 on the same machine. Then
``signoff run signoff/tdl_path.toml -j 4`` (without ``--record``) on the
probe's layout.

Results
=======

===================================  ==============  ==============
Figure                               g19             h01
===================================  ==============  ==============
ECO hold session, WNS before repair  -0.124 ns       -0.133 ns
endpoints under the 0.05 ns margin   54              149
hold buffers inserted                54              141
ECO routed report (copy w/o ranges)  +0.048 ns       +0.057 ns
antenna count, round 0 / round 1     3 / 0 flagged   3 / 0 flagged
sign-off hold (fast, kit's view)     +0.0255 ns      +0.0349 ns
sign-off setup (slow)                +0.1403 ns      +0.1414 ns
sign-off cell area                   347,240 um2     348,670 um2
sign-off power                       66.399 mW       66.499 mW
===================================  ==============  ==============

Sign-off passed every check of the partition but ``record``, which fails
because the probe's figures are not those recorded for g19; lock, frozen,
rebuilt, levels and faults were not applicable.

The worst hold paths are still the scan stitches from the crossbar's
sample line into the FIR's product registers (``SCD``):
``u_crossbar.sample_line[21]`` to ``u_fir.g_taps.product_q[9]`` at
+0.0349 ns and ``sample_line[87]`` to ``product_q[39]`` at +0.0359 ns.

Reading
=======

The ranged view gains 9.5 ps at sign-off for 87 more hold buffers (0.4%
of cell area); setup does not move. The hold session ended at +0.050 ns on
its own estimate, so the other 15 ps are lost between the repair, which
times the new and changed nets on incremental global-route estimates
before the buffers are legalized, and sign-off's extraction of the
detail-routed nets. Raising the margin, or a
second hold pass on the routed and extracted ECO database, would address
that part; neither was run. The flow is unchanged: release 1.1 keeps the
nominal copy in its hold session, and this is listed as open in the
README.
