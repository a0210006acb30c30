# Moose-TDL

Moose-TDL is the four-path tapped-delay convolver of a wideband channel
emulator. Each clock, a vector of four complex 12-bit samples enters, each of
four paths delays it by its own programmed delay (up to 2,039 samples, held in
four 512x32 two-port SRAMs) and multiplies it by its own complex gain, and the
four paths are summed per lane, scaled and sent on. The block is implemented
on IHP SG13G2 at 117.5 MHz on the long-life (aged) grade, as four hardened
`tdl_path` partitions under the top `moose_tdl`.

![moose_tdl final layout](doc/img/moose_tdl_final.png)

The top at the frozen outline after its ECO stage (run r10, database
`9_final`): the four partitions in a row along the south edge, the top's
logic and its routing in the 300 um band above them, and the monitor
keep-out at the north-east corner. The routed partition is pictured in the
specification, section 6.2. Pictures are written by `flow/image.tcl` and
reduced with ImageMagick.

**Status: both levels pass sign-off, each in its own recorded run; the
design is not released.** The partition: run o09 (ECO of commit 88fd5f8 on
the routed partition of run o06, signed off at commit ca82215 with
`--record`) gives SIGNOFF PASS, 28 checks; its release bars
(`signoff run signoff/tdl_path.toml --release`) pass. The top: run r10
(routed from run r09's global route with the route and ECO stages of
commit 6044c40, on the o09 partition's views, signed off at commit ea8b173
with `--record`) gives SIGNOFF PASS, 29 checks, DRC, LVS, routing, timing
(setup +0.166 ns, hold +0.054 ns) and levels among them. The flat checks
over both levels pass (run f04). What keeps the design from release 1.0:
`make signoff` has not yet been run in one go from a clean checkout (the
two passing layouts were each built in steps, in clones, at the commits
named), so neither the README's figures nor a tag name a release commit.

**RTL freeze** is declared at commit 6594d98: no later commit changes a file
under `rtl/`. The layout uses the outline that the frozen RTL's measured
cell area gives at 52% partition utilization: 882 x 1,523 um for each
partition and 3,686 x 1,843 um for the die (specification, sections 6.1 to
6.4), which is the locked goal on die area at both levels.

## Targets and results

The table below compares the specification's targets with the measured
figures. The partition's figures come from run o09 (commit 88fd5f8, signed
off at ca82215), the top's from run r10 (layout at commit 6044c40, signed
off at ea8b173) and the flat figures from run f04 (the o09 partition under
the r10 top). Every run is listed in `runs/runs.csv`, and each record named
in the last column is in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C_aged` (max RC) | 8.51 ns (117.5 MHz) | tdl_path +0.031 ns; moose_tdl +0.166 ns (both pass) | o09, r10 |
| Hold at `fast_1p32V_m40C` (min RC) | 50 ps uncertainty | tdl_path +0.051 ns; moose_tdl +0.054 ns | o09, r10 |
| Latency at zero delay | at most 15 cycles | 14 cycles | bench `workload`, o09, r10 |
| Throughput | 1 vector per cycle | 1.000 vectors per cycle | bench `workload`, o09, r10 |
| Partition utilization | 52% (50% to 54%) | 51.4% of the core less macros and halos (`scripts/utilization.py`) | o09 |
| Die area (goal) | 1,343,286 um2 partition, 6,793,298 um2 top | partition 1,343,286 um2; top 6,793,298 um2 (both pass) | o09, r10 |
| Clock skew and insertion, flat over both levels | 0.7 ns, 5.1 ns | skew 0.485 ns at slow and 0.246 ns at fast over 7,296 sinks, insertion 4.232 ns (passes) | f04 |
| Flat timing across the hierarchy | no negative slack | setup +0.061 ns in func (SRAM read in `u_path3`), +4.523 ns in shift; hold +0.031 ns (inside `u_path3`) | f04 |
| Clock trunks | Metal4 and Metal5, double width and spacing | tdl_path: 383 trunk nets, no exception; moose_tdl: 130 trunk nets, no exception | o09, r10 |
| Electrical limits | 0.9 ns data slew, 0.4 ns clock slew, fanout 8 | tdl_path: every item passes, the worst SRAM input 0.248 ns at slow (was 0.6005 ns against the SRAM's 0.5952 ns in o08); moose_tdl: every item passes, port buffers included | o09, r10 |
| Static IR drop | 1.25% per level | both levels pass (top 0.097%) | o09, r10 |
| DRC, LVS, antennas | no violation | both levels clean (DRC 0 markers, LVS, routing and antenna checks pass) | o09, r10 |

## Closed and open

Closed:
- The partition `tdl_path` at the frozen outline: SIGNOFF PASS in run o09
  (28 checks, `--record`), trunk report with no exception over 383 trunk
  nets, utilization 51.4%, hand-off views and abstract check. The release
  bars (`signoff run signoff/tdl_path.toml --release`, from the working
  checkout with the lock beside it, on o09's layout at commit d759b3b) give
  SIGNOFF PASS with 30 checks, lock and record among them.
- The top `moose_tdl` at the frozen outline on the o09 partition: SIGNOFF
  PASS in run r10 (29 checks, `--record`), its trunk report with no
  exception over 130 trunk nets, and the flat checks over both levels
  (run f04: setup +0.061 ns, hold +0.031 ns, skew 0.485 ns, insertion
  4.232 ns).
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
  the trunks held: each routed trunk keeps, for the session, a copy of its
  wire that the router reads as FIXED (it never rips up or rewrites such a
  net) and is also given as routing blockages of its segments and vias,
  widened on Metal4 and Metal5 by the rule's extra spacing (commit
  6044c40, run r10). The earlier hold, a routed wire without guides, was
  read at default width and rewritten by the router, which hid shorts
  beside the partition clock pins (runs r07 to r09). The trunk reports list
  no exception over 383 partition trunk nets (run o09) and 130 top trunk
  nets (run r10).
- The ECO stage repairs setup and the electrical limits with the slow corner
  alone, then hold and the electrical limits again with both corners loaded
  and a 0.1 ns setup margin, so that no hold buffer breaks setup at slow. It
  reads parasitics extracted from the written database as sign-off extracts
  them, lifts the case analysis of `scan_en` and `test_mode` for its
  electrical repair, and routes only the nets that it touched; no DRT-1010
  since. Its fast corner reads the cell view without its pin-capacitance
  ranges and the SDC after the parasitics, as sign-off times them (run
  e03): on run o06 its one-corner figures were setup +0.023 ns and hold
  +0.050 ns against sign-off's +0.0228 and +0.0503 ns; on o09 +0.031 and
  +0.051 ns against sign-off's +0.0310 and +0.0513 ns. A marker that names a
  trunk or lies within 0.5 um of a held trunk's shapes, or a diode on a
  trunk, sends the trunk back to a trunk session of its own (run e03
  cleared e02's two shorts so), and passing trunks stay out of the antenna
  repair. Delay cells are barred from its electrical repair, which
  works to a 25% margin, also against the SRAM pins' own limits (run o09),
  and tie cells far from their loads move to them (run o07). The cells
  that it adds, resizes or moves keep out of the SRAM pin channels' mouths,
  where the held trunks fan out into the east column (run g02).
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
- `make signoff` (both levels from a clean checkout, both sign-off runs and
  the own checks) has not yet been run to its end in one go, and release
  1.0 is not made. The passing layouts were built in steps in clones: the
  partition o09 is an ECO (commit 88fd5f8) on the route of run o06, made in
  a copy of o06's build folder, with the route stage's trunk hold of that
  time (a routed wire without guides); the top r10 was routed from r09's
  global route (commit 3b4ba29, whose stages up to global route equal those
  of 6044c40). Runs g01, g02 and g03 of `make signoff` (commits 6044c40,
  a717d7c and e005b6a) stalled in the partition ECO's signal pass: the
  router's first iteration with at most 100 markers, a "guides tiles"
  iteration, made one worker of the merged global-route guides along the
  east column, which ran on one thread without end. Since commit e005b6a
  the ECO keeps its cells out of the SRAM pin channels' mouths, where its
  new buffers had gathered the markers (run g02; run e08 then converged),
  and since commit 41d8a4e it cuts the guides at the gcell lines before its
  signal pass (run g03: the pass that had stalled on g03's ECO input ended
  with no marker in 15 minutes). Run g04, `make signoff
  SIGNOFF_THREADS=10` from a clean clone of 41d8a4e, is the one-go run.
- Synthesis does not repeat exactly: syntheses of one commit give the same
  cells but different internal net numbers in `u_gain` (run g03: two
  variants in five runs in one clone, at 1 or 8 threads, with or without
  address randomization), and every later stage differs with them, so a
  run does not repeat an earlier layout at a fixed thread count. The cause
  is not found.
- Release bars: `signoff run --release` passes at both levels on the
  layouts of o09 (commit d759b3b) and r10 (commit b2945f5), but release 1.0
  needs the one-go run above, and no tag is made.
- The top's guides are not applied (runs n02, n03). The register file's
  region stopped the resizer (RSZ-2008: its registers piled up at the
  region's corners); the first combiner level's regions placed, but the
  global router's detours round them left setup at -1.63 ns after repair;
  the output stage's region overflowed the band. The register file lies by
  the APB pins unguided.
- Three of the four top trunks reach their partition clock pin with a short
  Metal4 jog from the next track (runs r09 and r10); sign-off's DRC, LVS
  and routing checks pass with them.
- The kit has no SRAM view at -40 C: its `fast_1p32V_m55C` view stands in
  for the corner `fast_1p32V_m40C` at both levels.
- Mutant survivors that are argued equivalent in the design review:
  `apply_pending` never reset in `tdl_path`, `cfg_apply` stuck at 1 in a
  profile load, and `u_commit.load` inverted for the ramp field (equivalent
  in functional mode only).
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
took 8 minutes 21 seconds in a clean clone with an empty HOME (commit
a717d7c, `.ci/run`), while a layout run shared the machine.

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

builds both levels to GDS and runs `signoff run --record` on each (the
partition's while the top is laid out; the top's after it, since its
`levels` check reads the partition's run), then the own checks:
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
