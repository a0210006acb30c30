==============================
r07 Top laid out, whole sign-off
==============================

The top was laid out from synthesis in the clean clone of run o06, at
commit 568e3ea, on the views of that run's partition
(``make LEVEL=moose_tdl THREADS=8 PARTITION_STAGE=views gds``, the
partition's views held as built), and signed off with ``signoff run
signoff/moose_tdl.toml -j 6 --record`` at commit dda4e19. A first start of
this run with the combiner guides was stopped in detailed routing (run n03).

1. Layout
=========

=====================  ===========================================================
Stage                  Result
=====================  ===========================================================
global route           0 overflow; setup +0.017 ns and hold +0.057 ns after repair
detailed route         1 marker, on a held trunk alone
ECO, setup at slow     +0.107 ns before; 133 slew violations, 101 cells resized,
                       34 buffers
ECO, hold at fast      +0.003 ns before; 14 hold buffers for 19 endpoints
ECO route              one pass, one antenna round (11 nets); 17 markers, each
                       naming one held trunk alone, counted as outline artefacts
final, one corner      setup -0.781 ns, hold +0.051 ns
=====================  ===========================================================

The trunk report of the final database lists 132 trunk nets and no
exception.

2. Sign-off
===========

24 checks pass, electrical (every port buffered), clocks, IR,
equivalence, gate-level simulation, antenna and the die-area goal among
them (hold +0.051 ns, 290,576 um2 of cells, 283 mW). The misses are listed
below; the verdict is SIGNOFF FAIL, with slack and levels open.

=========  ==================================================================
Check      Miss and cause
=========  ==================================================================
slack      setup -0.781 ns at slow aged, ``tick`` to
           ``u_commit.cfg_delay[22]`` (120 endpoints, -35.56 ns in all). The
           hold session, with the fast corner alone, put ``hold7074``
           (``sg13g2_dlygate4sd3_1``, 0.82 ns at slow) on the ``tick`` input
           after the setup session had run. Listed in ``signoff/pending``.
routing    20 markers: shorts between held trunks and signal nets
           (``clknet_5_21_1_clk_regs``, ``clknet_5_16_0_clk_regs``,
           ``net6900``) and Metal4 and Metal5 spacing near them, in the band
           above partitions 2 and 3. They lie where the router reported its
           single-source markers on held trunks, so those markers were not
           artefacts of the trunks' outline copies: the signal nets were
           routed against the outline, and the trunk wire put back after the
           pass overlaps them.
drc        10 markers (M4.b, M4.e, M5.b, M5.e spacing) at the same two
           places, (2,100.2, 1,565.5) and (3,079.0, 1,623.5) um
lvs        4 shorts, the same places
levels     the partition's run in this build (o06) fails
=========  ==================================================================

3. Open
=======

Two faults of the ECO stand. Hold repair is not bounded by setup at slow,
and a held trunk's outline copy is not the wire that it stands for, so
markers on a held trunk alone must count. Neither was mended in this
session.
