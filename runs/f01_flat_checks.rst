======================================
f01 Flat timing, clock and utilization
======================================

The project's own checks were run on the final layouts of both levels:
``make flat-timing flat-clock utilization test-checks`` and the trunk report
(``scripts/trunk_report.py`` on each ``9_final.odb`` with its global-route
log). The flat sessions read the final netlists and the SPEF that the two
sign-off runs wrote (o02 for the partition, o03 for the top), the partition's
with ``read_spef -path`` for each of the four instances, and the top's SDC of
each mode.

1. Flat timing
==============

Setup is timed at ``slow_1p08V_125C_aged`` (max RC) and hold at
``fast_1p32V_m40C`` (min RC), through the partitions' own netlists instead
of their Liberty views::

    PASS  flat setup func  slow_1p08V_125C_aged WNS    0.140 ns  TNS  0.000 ns  0 violating
    PASS  flat setup shift slow_1p08V_125C_aged WNS    4.471 ns  TNS  0.000 ns  0 violating
    PASS  flat hold  func  fast_1p32V_m40C      WNS    0.000 ns  TNS  0.000 ns  0 violating
    PASS  flat hold  shift fast_1p32V_m40C      WNS    0.000 ns  TNS  0.000 ns  0 violating

The worst hold slack of group clk is +0.0004 ns (``.figures`` file), so hold
is met flat with no margin. Asynchronous paths hold by +0.257 ns and pclk
by +0.054 ns.

2. Clock skew and insertion
===========================

Arrivals of the rising core clock at every register and SRAM clock pin of
both levels (7,296 pins, 1,468 in each partition and 32 SRAM pins)::

    FAIL  flat clock clk  func  slow_1p08V_125C_aged   min 3.523  max 4.695  skew 1.172 (<= 0.7)  insertion 4.695 (<= 5.1) ns
    PASS  flat clock clk  func  fast_1p32V_m40C        min 1.340  max 1.926  skew 0.586 (<= 0.7)  insertion 1.926 (<= 5.1) ns
    INFO  flat clock pclk func  slow_1p08V_125C_aged   skew 0.201  insertion 1.311 ns

Insertion delay is within its limit at both corners. The skew target is
missed at the slow corner. Inside the partition the read-capture leaves
behind clock gate 5 arrive up to 0.57 ns after the mean (run o02), and the
top's tree balances its registers against one mean latency of the
partitions.

3. Utilization and trunks
=========================

``make utilization`` on the partition::

    FAIL  utilization 32.3% (target 52%, pass from 50% to 54%)
    standard cells   348105 um2  (27083 instances, antenna diodes included)
    outline at 52%   882 x 1523 um partition, 3686 x 1843 um top die

The trunk report lists every net above the leaf clusters with its rule and
its routed layers. Every trunk net carries the double-width rule, and most
of each trunk runs on Metal4 and Metal5, but short segments on Metal2 or
Metal3 away from the pins remain::

    tdl_path    465 trunk nets, 199 with exceptions
    moose_tdl   276 clk trunk nets, 118 with exceptions; 55 pclk trunk nets, 32 with exceptions

4. Checks of the checks
=======================

``make test-checks`` passed: the judges passed the clean figures, and each
bad input failed as it must (an unlinked partition, a missing SPEF, a SPEF
without the clock nets, an empty clock pin list, a late clock, a wide skew,
a negative slack, a value that is not a number, a missed utilization
target and a missing database).

Each miss stands in ``signoff/pending`` under a key of its own
(``flat_clock_skew``, ``utilization_tdl_path``, ``trunk_rule_tdl_path``,
``trunk_rule_moose_tdl``).
