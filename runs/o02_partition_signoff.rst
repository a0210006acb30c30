================================
o02 Partition whole sign-off run
================================

``signoff run signoff/tdl_path.toml -j 3`` was run whole on the partition
after the fixes of run r01: global route with setup repair and the clock
split (``flow/global_route.tcl``), detailed route, and the ECO stage that
routes the level again from fresh global routes (``flow/eco.tcl`` as
committed with this record, without ``ECO_DONT_USE``). The run took 2,120 s
(DRC last) beside the top's route on the same machine.

1. Result
=========

The verdict is SIGNOFF FAIL with 25 checks passed. The table below gives
the checks that failed in either run and what changed against run o01. The
six readers of the final netlist are rtl, equiv, crossings, gatesim, power
and ir.

=============  =========================================  ============================================
Check          o01 (first ECO)                            o02
=============  =========================================  ============================================
slack          recovery -0.451 ns, setup -0.270 ns         pass, setup +0.109 ns, hold +0.007 ns
routing, lvs   45 trunk nets open                          pass
drc            M4.d 26, M5.d 63 (trunk nets)               pass
six readers    netlist unreadable (tie cell names)         pass (gatesim 22 of 22, equiv 6 of 6)
parasitics     312 nets unannotated                        pass
electrical     49 slew pins, 2 clock fanouts of 16         28 slew pins at slow, 2 at typical, 2 clock
                                                           fanouts of 9, 160 inputs without a buffer
clocks         pass                                        port skew 0.569 ns, clock slew 312 ps at
                                                           typical on 2 pins
structure      not read                                    8 unread ``cfg_fraction`` bits (now listed
                                                           under ``[[allow]]``)
record         no row                                      no row (figures recorded in a separate run)
=============  =========================================  ============================================

Figures of the run::

    setup_slack_ns=0.10875 hold_slack_ns=0.006769 cell_area_um2=3.4811e+05
    placed_cells=27083 logic_cells=20400 wire_length_um=1.3804e+06 power_mw=64.502
    ir_drop_pct=0.0757 drc_violations=0 router_violations=0

Lock, design, size, placement, antenna, grid, equiv, crossings, parasitics,
slack, corners, macros, lvs, constrained, exceptions, sdc, bench, rtl,
coverage, power, routing, ir, gatesim, mutants and drc passed. The rtl
check notes that 300 of 5,792 compare points rest on 20,000 random cycles
instead of a proof. The mutants check keeps its two known survivors
(``apply_pending`` and ``sample_valid`` never reset).

2. Causes of the misses
=======================

* The ECO's ``repair_design`` isolated loads behind a ``sg13g2_buf_1``
  (``load_slew13053``), which drove 812 um once the level was routed again.
  The top's ECO keeps ``buf_1`` and ``buf_2`` out of its repairs; the
  partition was not run again with that setting.
* The clock split moves half of a 16-sink leaf to a copy of its driver, so
  the original driver keeps 8 sinks and the copy, 9 loads.
* The leaf nets behind clock gate 5 that clock the read capture registers
  run along the SRAM pin channels: ``clknet_4_3__leaf`` spans 1,755 um for 7
  registers. Its slew and the late arrival of two capture registers fail the
  clock checks.
* The flow inserts no buffer at the partition's inputs.

Each of these is listed in ``signoff/pending``. None was fixed in this
session, because each fix reruns the partition from placement or its clock
tree (about 90 minutes with its sign-off run).
