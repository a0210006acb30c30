==========================================================
o05 Partition sign-off: routed balance and trunk sessions
==========================================================

The partition was rebuilt from synthesis with the flow of commit 2e61e45
(eight threads for every stage) and signed off whole with ``signoff run
signoff/tdl_path.toml -j 6 --record``. New against o04: the clock tree is
balanced on globally routed estimates (run k03), the trunks are routed alone
on Metal4 and Metal5 in a session of their own before the other nets, the
ECO routes only the nets that it touched, and the ECO's parasitics are
extracted in a fresh session as sign-off extracts them.

1. Stages
=========

===============  ==========================================  =========  =========
Stage            Parasitics                                  Setup      Hold
===============  ==========================================  =========  =========
global route     global-route estimate, after repair         -0.408 ns  +0.051 ns
route            extracted in the route session              +0.075 ns  -0.245 ns
before ECO       extracted as sign-off does, both corners    +0.007 ns  -0.061 ns
after ECO        extracted as sign-off does, both corners    +0.074 ns  +0.051 ns
after ECO        the same, one corner loaded                 -0.012 ns  +0.051 ns
sign-off         extracted by sign-off                       -0.012 ns  +0.074 ns
===============  ==========================================  =========  =========

* Global route: no overflow. The global router dropped the double-width
  rule on ``delaynet_11_clk`` (GRT-0273) and guided it on Metal2 and Metal3
  only; the trunk session gives such a net guides on every layer up to
  Metal5 and routes it there with its rule.
* Trunk session: 380 trunk nets routed alone in 259 s with no violation; one
  antenna round put diodes on four trunks and routed them again.
* Signal session: every other net around the held trunks, 2,087 s, five
  router iterations, no violation.
* ECO: 68 cells repaired (40 slew, 1 fanout and 24 hold endpoints found),
  157 nets routed again with no violation and no DRT-1010, two antenna
  rounds (19 nets, then 1). The ECO's own timing with both corners loaded
  said +0.074 ns; with one corner loaded, as sign-off times, it said
  -0.012 ns, which is sign-off's figure to the picosecond.

2. Result
=========

SIGNOFF FAIL with 27 checks passed, DRC (1,225 s), LVS, IR, routing,
antenna, equivalence, gate-level simulation, mutants and the die-area goal
among them. Trunk report on the same database: 374 trunk nets, no exception
(``delaynet_11_clk`` routed on Metal4 and Metal5 with its rule).

==========  ==============================================================
Check       Finding
==========  ==============================================================
slack       recovery -0.012 ns at slow aged, ``rst_n`` to
            ``u_delay.row_offset[6]``, 6 of 320 endpoints, 0.066 ns in all;
            the pending row on setup no longer fails
electrical  7 pins over 0.9 ns in shift mode (worst ``fanout10004/A``,
            1.058 ns), on the scan-enable tree
==========  ==============================================================

3. Causes
=========

* Recovery: the SDC takes the port budgets from the clock pin whose arrival
  is nearest the mean (``at_mean_arrival``). With both corners loaded, the
  ECO's session chose a pin whose slow arrival is 2.532 ns; sign-off, with
  one corner loaded, chose one at 2.618 ns. The ECO thus saw 86 ps more
  slack on every port path and left the reset tree's ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` from placement in place.
* Slew: ``repair_design`` passes over nets that case analysis holds, and the
  functional SDC holds ``scan_en`` and ``test_mode`` at 0. Sign-off judges
  their slew in shift mode.

Both are fixed in the ECO stage of the next run (o06): the ECO repairs in
two sessions with one corner loaded each (setup and slew at slow, then hold
and slew at fast), and lifts the case analysis of ``scan_en`` and
``test_mode`` for the electrical repair.
