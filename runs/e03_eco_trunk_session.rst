=====================================================
e03 ECO route with a trunk session, and hold at fast
=====================================================

The ECO's route of run e02 was taken up again on its own trunk-session
database (``9_eco_trunks``), with the route loop of commits 2f4af8c to
eb9f5f5 run by hand on eight threads: ``flow/eco_route.tcl`` in passes, and
``flow/route_trunks.tcl`` between them for any trunk handed back. The same
database also served to find why the ECO's hold at fast read below
sign-off's.

1. Shorts with a held trunk
===========================

The first pass gave e02's result again. After 24 iterations two shorts
stood on Metal5 between the held trunk ``delaynet_5_clk`` and the signal
nets ``net10913`` and ``net8742``, along bank 3's north edge::

    Signal pass violations: 2, of which 0 between outlined trunk shapes alone
    ECO route repair, pass 1: trunks routed again in a trunk session: delaynet_5_clk

The pass then took the trunk's wire off, kept the signal nets as routed and
wrote the database. The trunk session routed the trunk alone on Metal4 and
Metal5 around them: 40 markers after its first iteration, none after the
second. The next pass found nothing left to repair (0 violations).

2. Antenna rounds
=================

Three versions of the ECO's antenna round were run on the database of
section 1.

=================================================  =====================================================
Antenna round                                       Outcome
=================================================  =====================================================
repair on every net (e02's script)                  two trunks that pass the rule took diodes
                                                    (``clknet_route_balance_14``, ``clknet_0_clk_regs``)
                                                    and were routed with the signal nets
trunk wires set aside during the repair             ``clknet_5_30_0_g_gate[7].u_gate.gated_clk`` took a
                                                    diode; the stage stopped on it, as written
trunk wires and guides set aside (commit of this    19 signal nets took diodes and were routed again;
record)                                             no trunk changed
=================================================  =====================================================

The repair works to a 10% margin under the rule, so a trunk that passes
``check_antennas`` can still take a diode, and a trunk without its wire is
judged on its global-route guides. A trunk that breaks the rule is handed
back to the trunk session, which gives it its diode and routes it there.

3. Hold at fast
===============

On the o05 database and sign-off's own fast SPEF, the ECO's hold session
read +0.051 ns where sign-off read +0.074 ns, on the same path
(``u_crossbar.sample_line[19]`` to ``u_fir.g_taps.product_q[6]/SCD``). Two
terms differed.

* Pin capacitance. The kit's fast cell view gives input pins a capacitance
  range (``rise_capacitance_range``), and OpenSTA in the flow took the low
  end on early paths and the high end on late ones. Sign-off's fast reports
  show one nominal value for both (89.67 fF on ``clk`` at launch and at
  capture, against 87.0 and 91.8 fF in the flow). Over the tree that put
  22 ps more skew on the path. With the range lines taken out of a copy of
  the view, the flow's session gave sign-off's figure to 0.1 ps on all ten
  reported paths.
* Reference pin of the port budgets. The ECO's session read the SDC before
  the parasitics, so ``at_mean_arrival`` took a register 34 ps earlier than
  sign-off's. This moved only port paths (``rst_n`` removal +0.239 ns in the
  flow, +0.299 ns at sign-off).

The ECO's fast sessions now read a run-time copy of the kit's fast view
without the ranges (``use_nominal_fast_view`` in ``flow/eco_nets.tcl``), and
the ECO reads the SDC again after the parasitics.

======================================  ===========  =========================  ================
Session on the o05 database              worst hold   first five paths (ns)      ``rst_n`` removal
======================================  ===========  =========================  ================
sign-off, ``hold.rpt``                   +0.0736      .0736 .0741 .0741 .0744    +0.2993
                                                      .0770
ECO hold session, before                 +0.051       .051 .052 .052 .053 .054   +0.239
ECO hold session, after                  +0.074       .074 .074 .074 .074 .077   +0.299
``corner_timing.tcl``, after             +0.074       as sign-off                +0.299
======================================  ===========  =========================  ================

The flat checks (``make flat-timing``) still read the kit's view with its
ranges, so their hold is the more pessimistic figure. The top's 33 ps gap of
run r06 was not measured again here.

4. Result and what was not done
===============================

The loop ended in its second pass with no router violation; three antenna
rounds left 3 nets over the rule in the router's own check. One corner a
session (``flow/corner_timing.tcl``), the finished database read:

====================  ==========  ========
Corner                WNS (ns)    TNS (ns)
====================  ==========  ========
slow aged, max        -0.077      -0.457
fast, min             +0.073      0.000
====================  ==========  ========

The slow figure is the ``rst_n`` recovery into ``u_delay.row_offset[6]``
(a ``buf_1`` placement buffer at 0.80 ns slew on the way), which e02's setup
session did not repair because it read the SDC before the parasitics
(section 3). This database was not taken to GDS or signed off, since the
partition was rebuilt from synthesis with these scripts.
