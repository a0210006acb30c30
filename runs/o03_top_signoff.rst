==========================
o03 Top whole sign-off run
==========================

``signoff run signoff/moose_tdl.toml -j 10`` was run whole on the top of
run r02, with the partition's routed views and GDS of run o02 under
``[[macro]] tdl_path``. The top is timed by the partitions' Liberty views
as given; the flat timing and clock checks of run f01 time it through the
partitions' own netlists.

1. Result
=========

The verdict is SIGNOFF FAIL. The table below lists every check that failed
and its state in the configuration committed with this record.

==============  ========================================================  ==========================================
Check           Finding                                                   Now
==============  ========================================================  ==========================================
structure       ``paddr[0]`` and ``paddr[1]`` unread                      listed under ``[[allow]]``, passes alone
crossings       329 crossings between clk and pclk not listed             listed, 6 of 6 items pass alone
electrical      152 outputs without a port buffer                         pending
macros          LEF of ``tdl_path`` differs from the one the top was      pending
                placed with (obstructions on Metal1 to Metal5)
levels          the partition's run o02 does not pass                     pending
record          7 figures of the whole run not in ``runs/signoff.csv``    pending (needs a whole run with --record)
==============  ========================================================  ==========================================

Lock, design, size, placement, grid, antenna, parasitics, bench, equiv,
slack (39 of 39), corners, coverage, constrained, clocks (16 of 16),
exceptions, sdc, routing, gatesim (24 of 24), power, mutants, ir, lvs, rtl
and drc (main and extra rules, 2,883 s) passed, 25 checks in all. The
antenna check notes that the inputs of ``tdl_path`` have
no antenna figures in its LEF; the flow puts a diode beside each of them.

Figures of the run, from the separate recording run on the same layout::

    setup_slack_ns=0.33965 hold_slack_ns=0.022065 synth_cells=15687 logic_cells=14421
    placed_cells=19854 cell_area_um2=2.9701e+05 power_mw=287.64 die_area_um2=8.6528e+06

2. Causes
=========

* The top was placed and its tree built on the views of the partition's
  first ECO layout (run o01), and the partition was routed again before the
  top's route. The LEF keeps its outline and pins, but its obstructions,
  which follow the routed shapes, changed. Placing the top again on the
  final views clears the macros check.
* The flow inserts no output buffers, at either level.
* The crossings and the undecoded address bits had not been listed in the
  top's configuration.
