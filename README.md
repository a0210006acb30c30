# Moose-TDL

Moose-TDL is the four-path tapped-delay convolver of a wideband channel
emulator. Each clock, a vector of four complex 12-bit samples enters, each of
four paths delays it by its own programmed delay (up to 2,039 samples, held in
four 512x32 two-port SRAMs) and multiplies it by its own complex gain, and the
four paths are summed per lane, scaled and sent on. The block is implemented
on IHP SG13G2 at 117.5 MHz on the long-life (aged) grade, as four hardened
`tdl_path` partitions under the top `moose_tdl`.

![moose_tdl routed](doc/img/moose_tdl_route.png)

The top at the frozen outline after its detailed route (run r06, database
`8_route`): the four partitions in a row along the south edge, the top's
logic and its routing in the 300 um band above them, and the monitor
keep-out at the north-east corner. The routed partition is pictured in the
specification, section 6.2. Pictures are written by `flow/image.tcl` and
reduced with ImageMagick.

**Status: not signed off.** Both levels are laid out at the frozen outline. The
partition, rebuilt from synthesis with the flow of commit 2e61e45, passes 27
checks of its whole `signoff run --record` (run o05), DRC, LVS, IR, routing,
antenna, equivalence, gate-level simulation, mutants and the die-area goal
among them, and its trunk report lists no exception; it misses recovery by
12 ps on `rst_n` and the 0.9 ns slew limit on 7 pins of the scan-enable tree
in shift mode. Both causes are fixed in the ECO stage of commit 90204ed,
but its run in that state stopped on two shorts between signal nets and a
held clock trunk (run e02), so the partition was not signed off again. The
top is placed on the routed partition's views, routed and taken through its
ECO stage (run r06); sign-off's timing, clock and electrical checks pass on
it (setup +0.302 ns, hold +0.068 ns), but its whole sign-off run (DRC, LVS,
levels and the rest) was not made. Flat over both levels, timing and clock
skew pass (run f02: skew 0.553 ns, insertion 4.208 ns, setup +0.135 ns,
hold +0.047 ns). Every miss stands in `signoff/pending` with its figure and
cause.

**RTL freeze** is declared at commit 6594d98: no later commit changes a file
under `rtl/`. The layout uses the outline that the frozen RTL's measured
cell area gives at 52% partition utilization: 882 x 1,523 um for each
partition and 3,686 x 1,843 um for the die (specification, sections 6.1 to
6.4), which is the locked goal on die area at both levels.

## Targets and results

The table below compares the specification's targets with the measured
figures. The partition's figures come from run o05 (flow of commit 2e61e45),
the top's from run r06 (flow of commits 2e61e45 and 90204ed), the
flat figures from run f02. Every run is listed in
`runs/runs.csv`, and each record named in
the last column is in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C_aged` (max RC) | 8.51 ns (117.5 MHz) | tdl_path: setup passes; recovery -0.012 ns on 6 of 320 `rst_n` endpoints (missed); moose_tdl +0.302 ns (sign-off's timing checks only, on the o05 partition's views) | o05, r06 |
| Hold at `fast_1p32V_m40C` (min RC) | 50 ps uncertainty | tdl_path +0.074 ns; moose_tdl +0.068 ns (sign-off's timing checks only) | o05, r06 |
| Latency at zero delay | at most 15 cycles | 14 cycles | bench `workload`, o05 |
| Throughput | 1 vector per cycle | 1.000 vectors per cycle | bench `workload`, o05 |
| Partition utilization | 52% (50% to 54%) | 50.6% of the core less macros and halos (337,301 um2 of cells; `scripts/utilization.py` on the o05 database) | o05 |
| Die area (goal) | 1,343,286 um2 partition, 6,793,298 um2 top | partition 1,343,286 um2 (passes); top floorplan 6,793,298 um2, not signed off | o05, r06 |
| Clock skew and insertion, flat over both levels | 0.7 ns, 5.1 ns | skew 0.553 ns at slow and 0.338 ns at fast over 7,296 sinks, insertion 4.208 ns (passes, on the o05 partition and the r06 top) | f02 |
| Flat timing across the hierarchy | no negative slack | setup +0.135 ns, hold +0.047 ns, func and shift (passes, on the o05 partition and the r06 top) | f02 |
| Clock trunks | Metal4 and Metal5, double width and spacing | tdl_path: 374 trunk nets, no exception; moose_tdl: not measured on a finished layout | o05, r06 |
| Electrical limits | 0.9 ns data slew, 0.4 ns clock slew, fanout 8 | tdl_path: 7 scan-enable pins over 0.9 ns in shift mode (missed); clock slew, fanout, capacitance and port buffers pass; moose_tdl: every electrical item passes, port buffers included | o05, r06 |
| Static IR drop | 1.25% per level | tdl_path passes | o05 |
| DRC, LVS, antennas | no violation | tdl_path clean | o05 |

## Closed and open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the design-review log
  (`doc/design_review.rst`, R1 to R16).
- The bit-exact reference model (`model/`) and its tests.
- The full RTL of both levels (`rtl/`), frozen at commit 6594d98, and the
  self-checking testbench (`tb/`, twelve runs). Bench, coverage and mutants
  pass at both levels in CI: lines 100% and branches 100% at both levels.
  The `reset_race` part of the `commit_cases` run opens the race of design
  review R14 at seven of twelve release phases of `rst_n` and fails on a
  copy of the RTL without the withdrawal handshake. A test-mode reset pulse
  in the `core_reset` run catches a lost reset of `sample_valid`.
- The floorplan at the frozen outline (runs n01 and n02): 70 um SRAM pin
  channels with a buffer at each channel's mouth for the nets that reach both
  channels, the flop rows closed to global placement, the padded east-column
  fence, and the placer's buffers on column nets returned to the column.
  The placed partition is held to 44.7% to 49.7% utilization by the
  floorplan check (specification, section 6.3), which fails on a sparse and
  a dense copy in CI.
- Port buffers at every input and output of both levels but the clocks, the
  clock split into groups of eight, cut read-capture leaves, ECO repairs
  without `sg13g2_buf_1` and `sg13g2_buf_2`, and repair buffers that would
  cross the banks moved into the column after every repair.
- The partition's clock tree is balanced on globally routed estimates before
  global routing (`flow/clock_balance.tcl`, run k03): trunks held to Metal4
  and Metal5 detour round the SRAMs, which the tree builder's straight-line
  estimate does not see. The estimated sink spread at slow went from 0.805
  to 0.358 ns.
- Trunks are detail-routed first, alone on Metal4 and Metal5, in a session of
  their own (`flow/route_trunks.tcl`), and the other nets around them with
  the trunks held. The partition's trunk report lists no exception over 374
  trunk nets (run o05), the net whose rule the global router dropped
  included.
- The ECO stage repairs with one corner loaded in each of two sessions
  (setup and slew at slow, hold at fast), reads parasitics extracted from the
  written database as sign-off extracts them, lifts the case analysis of
  `scan_en` and `test_mode` for its electrical repair, and routes only the
  nets that it touched; no DRT-1010 since. In run o05 its one-corner timing
  gave sign-off's setup figure to the picosecond (-0.012 ns); at fast it read
  +0.051 ns against sign-off's +0.074 ns on the same path and the same SPEF.
- The partition LEF opens its Metal4 obstruction beside the clock pin, where
  the top's double-width trunk lands (the top's trial route had 8 unrepairable
  spacing errors there).
- Pin tables (`pins/tdl_path.pins`, `pins/moose_tdl.pins`) from which the
  floorplan places every pin; `make handoff` checks the final database
  against the table and writes the hand-off copy, and `make test-pins` sees
  the check fail on damaged tables.
- The routed views read their extracted SPEF back before the timing model is
  written, and each corner's view is written in a session of its own.
- The hand-off target (`make handoff`), the abstract check
  (`make abstract-check`, `make test-abstract-check`) and the integration
  notes.
- The project's own checks: floorplan and scan targets, four-state reset
  simulation, scan shift simulation, trunk report, flat timing, flat clock
  skew and insertion, partition utilization, pin tables and the abstract
  check, each seen to fail on a bad input.

Open:
- The partition's sign-off (run o05) misses recovery by 12 ps on `rst_n` and
  the slew limit on 7 scan-enable pins in shift mode; the ECO of commit
  90204ed removes both causes, but its run in this state stopped on two
  Metal5 shorts between signal nets and the held trunk `delaynet_5_clk`
  along bank 3's north edge, which rerouting the signal nets twice did not
  clear (run e02). Rerouting the trunk with them needs a trunk session
  inside the ECO's route.
- The top is laid out at the frozen outline through its ECO stage (run
  r06), on the views of the o05 partition, which does not pass. Only
  sign-off's slack, clocks and electrical checks were run on it (all
  pass), and the flat checks pass on that pair of layouts (run f02); its
  DRC, LVS, trunk report and levels check are not measured. Its route leaves one marker at `u_path2`'s clock pin that the flow
  counts as an artefact of the held trunk's outline; only the top's DRC can
  clear it. Two top trunks were routed with the signal nets in the ECO's
  antenna round.
- A marker whose only source is a held trunk is counted apart from the
  router's violations (`outline_artefacts` in `flow/trunk_route.tcl`); the
  outline copies that let the trunks be held (a trunk read back into a new
  router session takes the layer's default width) are the weak point of the
  two-session route.
- The ECO's hold at fast reads below sign-off's: 23 ps on the partition
  (run o05, same path and SPEF) and 33 ps on the top (run r06); the issue
  asks for 20 ps. Setup agrees within 1 ps at both levels. The cause was
  not found.
- The top's guides are not applied (runs n02, n03). The register file's
  region stopped the resizer (RSZ-2008: its registers piled up at the
  region's corners); the first combiner level's regions placed, but the
  global router's detours round them left setup at -1.63 ns after repair;
  the output stage's region overflowed the band. The register file lies by
  the APB pins unguided.
- `make signoff` (both levels from a clean checkout, both sign-off runs and
  the own checks) has not been run in one go, and release 1.0 is not made.
  The stages of run o05 were run once each in order; the route stage's stamp
  was updated by hand after a change that only counts outline markers, of
  which that route had none.
- The kit has no SRAM view at -40 C: its `fast_1p32V_m55C` view stands in
  for the corner `fast_1p32V_m40C` at both levels.
- Mutant survivors that are argued equivalent in the design review:
  `apply_pending` never reset in `tdl_path`, `cfg_apply` stuck at 1 in a
  profile load, and `u_commit.load` inverted for the ramp field (equivalent
  in functional mode only).
- The hand-off views of the partition were last checked (run a01) on the o04
  layout; the top's hand-off views were not built.

## Building and testing

The test command is

    make test

which runs the model's tests, the grade script's refusal case and the
four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow through placement and scan stitching of `tdl_path`
and then `moose_tdl` (on the placed partition's views), `signoff run
--early` on both stitched databases, the floorplan check on both levels and
on a damaged copy of each, the pin tables against both stitched levels and
against damaged tables, and the scan shift simulation of both levels. It
took 14 minutes in a clean clone with an empty HOME (commit b3d0f95), while
a layout run shared the machine.

The flow stages run per level, each keeping its database under
`build/flow/LEVEL/`: `synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`,
`global-route` (for the partition, the routed clock balance first),
`route` (trunk session, then signal session), `eco` (setup session at slow,
hold session at fast, trunk session, signal route with antenna rounds, and
a trunk session again for any trunk that a marker or a diode involves, up
to four passes), `gds` and, for the partition, `views`. The
top takes the partition's routed views with `PARTITION_STAGE=views`. Each
stage is redone when the content of its sources or settings changes.

    make signoff

builds both levels to GDS, runs `signoff run --record` on each, then the own checks:
four-state and scan shift simulation, the trunk report, flat timing and flat
clock skew and insertion (`make flat-timing flat-clock`, on the netlists and
parasitics of the two sign-off runs), partition utilization, the
bad-input cases of those checks (`make test-checks`), and the hand-off
views of both levels with the partition's abstract check and its
bad-input cases.

    make handoff LEVEL=tdl_path
    make handoff LEVEL=moose_tdl
    make abstract-check

write the hand-off views of a level into `build/handoff/LEVEL/` (GDS, LEF,
Liberty at three corners, netlists, SPEF, SDC and a manifest) and compare
the partition's views with its routed layout (`doc/integration.rst`,
sections 10 and 11).

Tools used from the machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and its Python module,
ImageMagick for the pictures, Python 3 with pytest, and the IHP SG13G2 kit
under `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stages from synthesis to GDS, settings by level, own checks (`checks.mk`) |
| `scripts/` | grade set-up, floorplan and scan target check, scan shift and four-state simulation, trunk report, flat timing and clock, utilization |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `runs/` | run table and run records |
| `tests/` | test inputs and damage scripts for the own checks |
