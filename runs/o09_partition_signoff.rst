==================================================
o09 Partition ECO with margined macro views, sign-off
==================================================

The routed partition of run o06 (``8_route``, as in o08) was taken through
the ECO of commit 88fd5f8 in a build of its own, with ``make LEVEL=tdl_path
THREADS=8 gds views``, and signed off with ``signoff run
signoff/tdl_path.toml -j 8 --record`` at commit ca82215 (which differs from
88fd5f8 only in ``signoff/pending``). The route stage was held
(``-o 8_route.odb``): its script ``flow/trunk_route.tcl`` has since changed
only in how router markers on held trunks are counted, and the partition's
route left no marker of any kind (``8_route_drc.rpt`` is empty), so the
stage would give the same database.

1. Causes mended
================

Run o08 missed the SRAM's own slew limit at one pin by 5 ps
(``u_bank2.u_macro/B_ADDR[4]``, 0.6005 ns against 0.5952 ns at slow aged).
A probe on o08's final database, with the slow corner and its parasitics
loaded, ran ``repair_design -slew_margin 25``: it sized the pin's driver
(``place9532``, ``sg13g2_buf_2`` at 450 um from the pin) to give exactly
0.5952 ns. The repair keeps its margin to the standard cells' limits but
not to a pin limit in a macro's own view. The repair sessions of the ECO
now read run-time copies of the macro views whose pin limits carry the same
25% margin (``use_margined_macro_views`` in ``flow/eco_nets.tcl``, 32 pin
limits per SRAM view); sign-off and the final timing read the views as they
are.

The hold session now loads both corners, with a setup margin of 0.1 ns on
the hold repair, so that a hold buffer cannot break setup at slow (the
top's miss of run r07). With both corners loaded it read hold -0.172 ns
(o08's fast-alone session: -0.127 ns; the worst endpoint is the same SRAM
address pin).

2. ECO
======

=================================  ==========================================
Setup session (slow alone)         58 tie cells moved to their loads; 104
                                   slew and 1 fanout violation repaired (46
                                   cells resized, 61 buffers in 63 nets); no
                                   setup violation; 7 buffers moved off the
                                   banks, 3 drivers raised to buf_8; 62 s
Hold session (both corners)        20 endpoints, 17 hold buffers, hold after
                                   repair +0.053 ns; 2 slew items repaired;
                                   4 buffers moved off the banks; 55 s
Route                              330 of 26,210 nets routed again in one
                                   pass, two antenna rounds (16 nets, 1
                                   net), no marker left, no trunk handed
                                   back; 3,025 s
Final timing, one corner a session setup +0.031 ns at slow aged, hold
                                   +0.051 ns at fast
SRAM input pins at slow aged       worst 0.248 ns
                                   (``u_bank1.u_macro/B_ADDR[6]``);
                                   ``u_bank2.u_macro/B_ADDR[4]`` 0.093 ns
=================================  ==========================================

The ECO's own report (``9_final_drv.rpt``) lists two fanout items of 9
against 8 (``place9434/X`` and ``u_crossbar._931_/Y``); sign-off's
electrical check counts fanout on its own terms (antenna diodes are not
fanout) and judges them below.

3. Sign-off
===========

The verdict is ``SIGNOFF PASS tdl_path: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record``. Excerpts of its figures::

    PASS  drc          3 of 3 items passed, 1328 s
    PASS  electrical   19 of 19 items passed, 237 s
    PASS  slack        42 of 42 items passed, 239 s
    PASS  lvs          10 of 10 items passed, 547 s
    figures: synth_cells=21750 die_area_um2=1.3433e+06
      cell_area_um2=3.4242e+05 wire_length_um=1.2936e+06 power_mw=64.122
      setup_slack_ns=0.030987 hold_slack_ns=0.051298 timed_endpoints=7126

The electrical check counts the two fanout items of the ECO's report as
passing (its note: antenna diodes count as capacitance, not as fanout). The
``rtl`` equivalence check passes with the note that 300 of 5,792 compare
points rest on 20,000 random cycles rather than on a proof (the gain's
shared product bits); ``equiv`` compares with ``scan_en`` and
``test_mode`` at 0 and leaves out the four ``scan_out`` ports. A first sign-off run of the same layout
failed only because the pending list still held the row of o08's slew
miss ("nothing fails under the pending row: remove the row"); the row was
removed at commit ca82215 and the run made again whole.

The lock check is not applicable in this build's clean clone, which has no
lock beside it; CI's lock check runs in the working checkout.

4. Own checks on this layout
============================

* Trunk report (``scripts/trunk_report.py`` on ``9_final.odb``): 383 trunk
  nets, 0 with exceptions.
* Utilization (``scripts/utilization.py``): 51.4% (342,424 um2 of cells
  over 666,507 um2 of free core; target 52%, band 50% to 54%).
* Hand-off views, abstract check and its damaged-view cases (``make
  LEVEL=tdl_path handoff abstract-check test-abstract-check``): the views
  were written, the abstract check passed the clean views and failed every
  damaged copy.
* The partition picture in the specification, section 6.2, is this run's
  final layout.

