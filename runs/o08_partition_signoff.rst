===============================================
o08 Partition ECO with raised drivers, sign-off
===============================================

The partition of run o06 was taken through the ECO of commit adfa053 in a
build of its own (o06's build folder up to ``8_route``, copied), with
``make LEVEL=tdl_path THREADS=8 gds views``, and signed off with ``signoff
run signoff/tdl_path.toml -j 8 --record``.

1. ECO
======

The setup session moved 58 tie cells to their loads and repaired 97 slew
violations and 1 fanout violation (46 cells resized, 49 buffers). The
bank-crossing step then moved 7 buffers off the banks, and 3 of their
drivers were raised to ``sg13g2_buf_8``. The hold session put in 17 hold
buffers; it moved 4 buffers off the banks and raised no driver. 305 nets
were routed again in one pass (52 minutes: two guide-tile iterations ran
11 and 9 minutes on one thread each) and one antenna round (14 nets). One
corner a session, the final database read setup +0.031 ns and hold
+0.051 ns. The trunk report lists 383 trunk nets and no exception, and
``scripts/utilization.py`` gives 51.3%.

2. Sign-off
===========

27 checks pass, DRC (0 markers in 1,211 s), LVS, routing, antenna, IR,
slack (setup +0.0315 ns, hold +0.0509 ns), clocks, equivalence, gate-level
simulation and mutants among them, on 342,120 um2 of cells at 64.1 mW. One
check fails, by 5 ps at one pin::

    fail slew/func/slow_1p08V_125C_aged: 1 pins over;
         worst u_bank2.u_macro/B_ADDR[4] 0.6005 ns (at most 0.5952)

The limit is the SRAM's own pin limit at slow aged. The B_ADDR nets of
bank 2 were among the ECO's slew violators before its repair (up to
0.66 ns); the repair works on the parasitics of the route before it, at a
25% margin, and this net came back at 0.6005 ns once routed again. The
verdict is SIGNOFF FAIL, and the miss is listed in ``signoff/pending``.
