# Moose-TDL

Moose-TDL is the four-path tapped-delay convolver of a wideband channel
emulator. Each clock, a vector of four complex 12-bit samples enters, each of
four paths delays it by its own programmed delay (up to 2,039 samples, held in
four 512x32 two-port SRAMs) and multiplies it by its own complex gain, and the
four paths are summed per lane, scaled and sent on. The block is implemented
on IHP SG13G2 at 117.5 MHz on the long-life (aged) grade, as four hardened
`tdl_path` partitions under the top `moose_tdl`.

![moose_tdl routed](doc/img/moose_tdl_final.png)

The routed top after its ECO stage (run r02): the four partitions in a row
along the south edge, the top logic and its wiring in the band above them,
and the monitor keep-out at the north-east corner. The routed partition
(run o02) is shown below, with the four SRAMs in facing pairs on the west,
the filter column on the east and the north band. Both pictures are written
by `flow/image.tcl` from the final database (`IMAGE_STAGE=9_final`) and
reduced with ImageMagick.

![tdl_path routed](doc/img/tdl_path_final.png)

**Status: not signed off.** Both levels are routed, filled and streamed to
GDS, and the whole `signoff run` has been made on each. Neither passes: the
misses are listed in `signoff/pending` with their figures and causes, and
summarised below.

**RTL freeze** is declared at commit 6594d98: no later commit changes a file
under `rtl/`. The outline that the frozen RTL's measured cell area gives at
52% partition utilization is 882 x 1,523 um for each partition and
3,686 x 1,843 um for the die, derived in the specification (section 6.4) as
the goal on die area; the layout still uses the first-estimate outline.

## Targets and results

The table below compares the specification's targets with the measured
figures. Figures marked o02 come from the whole sign-off run of the
partition on the layout made with commit 6823e95 (record
`runs/o02_partition_signoff.rst`), those marked o03 from the whole run of
the top on the layout made with commit 3fdf5eb (`runs/o03_top_signoff.rst`),
and those marked f01 from the flat checks of commit 745af22
(`runs/f01_flat_checks.rst`). Every run is listed in `runs/runs.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C_aged` (max RC) | 8.51 ns (117.5 MHz) | tdl_path: every setup, recovery and hold item passes, worst setup +0.109 ns; moose_tdl +0.340 ns on the partitions' views; flat over both levels +0.140 ns | o02, o03, f01 |
| Hold at `fast_1p32V_m40C` (min RC) | 50 ps uncertainty | tdl_path +0.007 ns, moose_tdl +0.022 ns; flat +0.0004 ns | o02, o03, f01 |
| Latency at zero delay | at most 15 cycles | 14 cycles | bench `workload` |
| Throughput | 1 vector per cycle | 1.000 vectors per cycle | bench `workload` |
| Partition size | 20,000 cells (plan) | 20,400 logic cells, 27,083 placed with tree, repair and diodes | o02 |
| Top size | 14,400 cells (corrected plan) | 14,421 logic cells (15,687 synthesized), 19,854 placed with tree, repair and diodes | o03 |
| Partition utilization | 52% | 32.3% in the first-estimate outline; 52% needs 882 x 1,523 um (spec 6.4) | utilization check, r01 |
| Clock skew and insertion, flat over both levels | 0.7 ns, 5.1 ns | skew 1.172 ns at slow aged (missed), 0.586 ns at fast; insertion 4.695 ns at most | f01 |
| Flat timing across the hierarchy | no negative slack | no violation in either mode: setup +0.140 ns (func), hold +0.0004 ns | f01 |
| Clock trunks | Metal4 and Metal5, double width and spacing | rule on every trunk net; tdl_path: 199 of 465 trunk nets carry 1 to 30 um on Metal2 or Metal3 away from their pins; moose_tdl: 118 of 276 clk and 32 of 55 pclk trunk nets likewise | f01 |
| Static IR drop | 1.25% per level | tdl_path 0.076%, moose_tdl within its 1.25% (passed) | o02, o03 |
| DRC, LVS, antennas | no violation | tdl_path clean (DRC main and extra rules, LVS, antennas); moose_tdl clean (DRC main and extra rules, LVS, antennas) | o02, o03 |

## Closed and open

Closed:
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the design-review log (`doc/design_review.rst`, R1 to R16).
- The bit-exact reference model (`model/`) and its tests.
- The full RTL of both levels (`rtl/`), frozen at commit 6594d98, and the
  self-checking testbench (`tb/`, twelve runs). Bench, coverage and mutants
  pass at both levels in CI (lines 100% at both, branches 97.6% at the top
  and 100% in the partition).
- The flow of both levels from synthesis to GDS (`flow/`, `Makefile`):
  synthesis, floorplan, grid, placement, scan stitching, clock tree (with the
  trunk rule, and at the top balanced against the partitions' latency),
  global route with partition diodes and repair, detailed route, an ECO
  stage on extracted parasitics scaled as sign-off scales them, fill, GDS
  streaming and the partition's routed views, one session per corner.
- Scan chains at both levels, shifted through in simulation in CI.
- The project's own checks: floorplan and scan targets, four-state reset
  simulation, scan shift simulation, trunk report, flat timing, flat clock
  skew and insertion, and partition utilization, each seen to fail on a bad
  input (`make test-checks`, `make test-floorplan`).
- The outline that 52% utilization gives (specification, section 6.4).

Open:
- The whole sign-off fails at both levels; every failing item stands in
  `signoff/pending` with its figure and cause. In the partition (run o02):
  28 pins over the 0.9 ns slew limit at slow behind a `buf_1` that the ECO
  placed, two clock buffers behind clock gate 10 with 9 sinks, 160 inputs
  without a port buffer, and the read-capture leaves behind clock gate 5
  (clock slew 312 ps at typical, port skew 0.569 ns). Each fix reruns the
  partition from placement or its clock tree.
- In the top (run o03, 25 checks passed, DRC took 48 minutes): 152 outputs without a port buffer, the partition's
  LEF differs from the one the top was placed with (obstructions only; the
  top was placed on the views of the partition's first ECO), and the level
  check follows the partition's failing run. The crossings and the undecoded
  `paddr[1:0]` are now listed in the configuration and pass in a run of
  their own (`--only structure,crossings`); the whole run has not been
  repeated.
- Flat clock skew over both levels is 1.172 ns at slow aged against the
  0.7 ns target (0.586 ns at fast); insertion is 4.695 ns, within 5.1 ns
  (run f01). Flat hold passes with +0.0004 ns, so no margin is left.
- The ECO stage routes the whole level again from fresh global routes,
  because routing only the touched nets broke trunk nets once and stopped on
  stale wires (DRT-1010) the next time. A full route moves parasitics, so
  the ECO's own extracted report differs from sign-off's (the partition's
  ECO report read -0.501 ns of setup where sign-off found +0.109 ns).
- Trunk rule: every trunk net carries the double-width rule and global
  routing holds trunks to Metal4 and Metal5, but the detailed router leaves
  1 to 30 um of Metal2 or Metal3 away from the pins on 199 of 465 trunk
  nets in the partition.
- Partition utilization is 32.3% in the first-estimate outline; the outline
  for 52% (882 x 1,523 um, die 3,686 x 1,843 um) is derived in the
  specification, section 6.4, and not laid out.
- `make signoff` (both levels from a clean checkout to GDS, both sign-off
  runs and the own checks) was not run in one go. Its stages were run one by
  one in this session; their wall times on eight to ten threads add to about
  four hours (partition 68 minutes to GDS, top 55 minutes, partition
  sign-off 35 minutes, top sign-off over an hour with its DRC, flat checks
  5 minutes).
- The top was placed and its tree built on the views of the partition's
  first ECO, which have the final LEF and slightly different Liberty arcs.
- The partition's `rst_n` recovery and the read path through the SRAMs are
  the setup-critical paths; the margin at sign-off is 0.109 ns.
- The kit has no SRAM view at -40 C: its `fast_1p32V_m55C` view stands in
  for the corner `fast_1p32V_m40C` at both levels.
- Mutant survivors, judged unreachable from the ports: lost resets of
  `apply_pending` and `sample_valid` in `tdl_path`, the partition's profile
  loads with `cfg_apply` stuck at 1, and `u_commit.load` inverted for the
  ramp field.
- The bench's `commit_cases` run checks resets during a commit, but the
  race fixed in the commit logic (design review R14) depends on the phase of
  the synchronizers and does not open in zero-delay simulation.

## Building and testing

The test command is

    make test

which runs the model's tests, the grade script's refusal case and the
four-state simulation, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow through placement and scan stitching of `tdl_path`
and then `moose_tdl` (on the placed partition's views), `signoff run
--early` on both stitched databases, the floorplan check on both levels and
on a damaged copy of each, and the scan shift simulation of both levels. It
took 14 minutes in a clean clone with an empty HOME (commit 0313127).

The flow stages run per level, each keeping its database under
`build/flow/LEVEL/`: `synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`,
`global-route`, `route`, `eco`, `gds` and, for the partition, `views`. The
top takes the partition's routed views with `PARTITION_STAGE=views`. Each
stage is redone when the content of its sources or settings changes.

    make signoff

builds both levels to GDS, runs `signoff run` on each, then the own checks:
four-state and scan shift simulation, the trunk report, flat timing and flat
clock skew and insertion (`make flat-timing flat-clock`, on the netlists and
parasitics of the two sign-off runs), partition utilization and the
bad-input cases of those checks (`make test-checks`).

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
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/` | test inputs and damage scripts for the own checks |
