# Moose-TDL

Moose-TDL is the four-path tapped-delay convolver of a wideband channel
emulator. Each clock, a vector of four complex 12-bit samples enters, each of
four paths delays it by its own programmed delay (up to 2,039 samples, held in
four 512x32 two-port SRAMs) and multiplies it by its own complex gain, and the
four paths are summed per lane, scaled and sent on. The block is implemented
on IHP SG13G2 at 117.5 MHz on the long-life (aged) grade, as four hardened
`tdl_path` partitions under the top `moose_tdl`.

![moose_tdl final layout](doc/img/moose_tdl_final.png)

The top at the frozen outline after its ECO stage (run g05, database
`9_final`): the four partitions in a row along the south edge, the top's
logic and its routing in the 300 um band above them, and the monitor
keep-out at the north-east corner. The routed partition is pictured in the
specification, section 6.2. Pictures are written by `flow/image.tcl` and
reduced with ImageMagick.

**Status: not signed off in one go; the design is not released.** Run
g04, `make signoff` from a clean clone of commit 41d8a4e with an empty
build folder, rebuilt both levels from the RTL in 101 minutes: the
partition `tdl_path` gives SIGNOFF PASS (28 checks, `--record`; setup
+0.226 ns, hold +0.064 ns) and passes its release bars (30 checks); the
top `moose_tdl` gives SIGNOFF FAIL on one check, antenna (one net,
`path_data[26]`, ratio 409.5 against 200 on Metal3), with DRC, LVS,
timing (setup +0.099 ns, hold +0.051 ns on the partition views) and levels
passing; and the flat checks over both levels fail (setup -0.925 ns, hold
-0.209 ns, clock skew 1.649 ns), because the top's make had inherited the
partition's settings, its routed clock balance among them (fixed in commit
c395998). Run g05 then rebuilt the top alone at commit c395998 on g04's
partition: SIGNOFF PASS (29 checks, `--record`; setup +0.179 ns, hold
+0.055 ns), and the flat checks over both levels pass (setup +0.005 ns,
hold +0.037 ns, skew 0.575 ns, insertion 4.347 ns); its release bars
pass too (31 checks). So each level now passes sign-off and its release
bars on the same partition, but not from one run of `make signoff`; that
run at c395998 or later is the next step, and no tag is made.

**RTL freeze** is declared at commit 6594d98: no later commit changes a file
under `rtl/`. The layout uses the outline that the frozen RTL's measured
cell area gives at 52% partition utilization: 882 x 1,523 um for each
partition and 3,686 x 1,843 um for the die (specification, sections 6.1 to
6.4), which is the locked goal on die area at both levels.

## Targets and results

The table below compares the specification's targets with the measured
figures. The partition's figures come from run g04 (`make signoff` in one
go at commit 41d8a4e, signed off with `--record` inside it), the top's and
the flat figures from run g05 (the top rebuilt at commit c395998 on g04's
partition, signed off with `--record`). Every run is listed in
`runs/runs.csv`, and each record named in the last column is in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C_aged` (max RC) | 8.51 ns (117.5 MHz) | tdl_path +0.226 ns; moose_tdl +0.179 ns (both pass) | g04, g05 |
| Hold at `fast_1p32V_m40C` (min RC) | 50 ps uncertainty | tdl_path +0.064 ns; moose_tdl +0.055 ns | g04, g05 |
| Latency at zero delay | at most 15 cycles | 14 cycles | bench `workload`, g04, g05 |
| Throughput | 1 vector per cycle | 1.000 vectors per cycle | bench `workload`, g04, g05 |
| Partition utilization | 52% (50% to 54%) | 50.8% of the core less macros and halos (`scripts/utilization.py`) | g04 |
| Die area (goal) | 1,343,286 um2 partition, 6,793,298 um2 top | partition 1,343,286 um2; top 6,793,298 um2 (both pass) | g04, g05 |
| Clock skew and insertion, flat over both levels | 0.7 ns, 5.1 ns | skew 0.575 ns at slow and 0.321 ns at fast over 7,296 sinks, insertion 4.347 ns (passes) | g05 |
| Flat timing across the hierarchy | no negative slack | setup +0.005 ns in func, +4.302 ns in shift; hold +0.037 ns | g05 |
| Clock trunks | Metal4 and Metal5, double width and spacing | tdl_path: 366 trunk nets, no exception; moose_tdl: 168 trunk nets, no exception | g04, g05 |
| Electrical limits | 0.9 ns data slew, 0.4 ns clock slew, fanout 8 | every item passes at both levels, port buffers included | g04, g05 |
| Static IR drop | 1.25% per level | both levels pass | g04, g05 |
| DRC, LVS, antennas | no violation | both levels clean in g04 (partition) and g05 (top); g04's own top failed antenna on one net | g04, g05 |

## Closed and open

Closed:
- The partition `tdl_path` at the frozen outline, built by `make signoff`
  in one go (run g04, commit 41d8a4e): SIGNOFF PASS (28 checks,
  `--record`), trunk report with no exception over 366 trunk nets,
  utilization 50.8%, scan shift simulation. The release bars
  (`signoff run signoff/tdl_path.toml --release`, from the working
  checkout with the lock beside it, on g04's layout) give SIGNOFF PASS with
  30 checks, lock and record among them.
- The top `moose_tdl` at the frozen outline on g04's partition, rebuilt
  alone at commit c395998 (run g05): SIGNOFF PASS (29 checks, `--record`),
  its trunk report with no exception over 168 trunk nets, and the flat
  checks over both levels (setup +0.005 ns, hold +0.037 ns, skew 0.575 ns,
  insertion 4.347 ns). The earlier passing pair, o09 and r10 (flat run
  f04), stands in the records.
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
- `make signoff` has not yet passed in one go, and release 1.0 is not
  made. Run g04 (commit 41d8a4e) was the first to run it to its end: the
  partition passed, but the top failed sign-off on one antenna net and the
  flat checks failed, since the top's make had inherited the partition's
  settings (its routed clock balance delayed the partitions' clock pins by
  1.3 ns); commit c395998 stops that, and run g05 shows the top and the
  flat checks passing without it. Runs g01 to g03 (commits 6044c40, a717d7c
  and e005b6a) stalled in the partition ECO's signal pass, where the
  router's first iteration with at most 100 markers, a "guides tiles"
  iteration, made one worker of the merged global-route guides along the
  east column; the mouth keep-out (e005b6a, runs g02 and e08) and the
  guides cut at gcell lines (41d8a4e, runs g03 and g04) mended it. Next:
  `make signoff` from a clean checkout of c395998 or later.
- The ECO's antenna rounds can leave a net that breaks the rule: in g04's
  top, `path_data[26]` (430 um of Metal3 from `u_path0`'s output to a
  port-side buffer) kept a ratio of 409.5 against 200 through three diode
  rounds, and fresh global routes in each round did not mend it (probe
  e09), while routing that net alone from a fresh global route without a
  new diode did. Since commit f3a214c the ECO names such nets; g05's top
  had none.
- Synthesis does not repeat exactly: syntheses of one commit give the same
  cells but different internal net numbers in `u_gain` (run g03: two
  variants in five runs in one clone, at 1 or 8 threads, with or without
  address randomization), and every later stage differs with them, so a
  run does not repeat an earlier layout at a fixed thread count. The cause
  is not found.
- Release bars: `signoff run --release` passes on g04's partition (30
  checks) and on g05's top (31 checks, lock, levels and record among them); release 1.0 needs the one-go run above, and no
  tag is made.
- The top's guides are not applied (runs n02, n03). The register file's
  region stopped the resizer (RSZ-2008: its registers piled up at the
  region's corners); the first combiner level's regions placed, but the
  global router's detours round them left setup at -1.63 ns after repair;
  the output stage's region overflowed the band. The register file lies by
  the APB pins unguided.
- Three of the four top trunks reach their partition clock pin with a short
  Metal4 jog from the next track (runs r09 and r10; not looked at in g05);
  sign-off's DRC, LVS and routing checks pass with them.
- The kit has no SRAM view at -40 C: its `fast_1p32V_m55C` view stands in
  for the corner `fast_1p32V_m40C` at both levels.
- Mutant survivors that are argued equivalent in the design review:
  `apply_pending` never reset in `tdl_path`, `cfg_apply` stuck at 1 in a
  profile load, and `u_commit.load` inverted for the ramp field (equivalent
  in functional mode only).
## Building and testing

The test command is

    make test

which runs the model's tests, the grade script's refusal case, the
four-state simulation, the check that a make of one level inherits none of
the other level's settings (`make test-level-env`), `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow through placement and scan stitching of `tdl_path`
and then `moose_tdl` (on the placed partition's views), `signoff run
--early` on both stitched databases, the floorplan check on both levels and
on a damaged copy of each, the pin tables against both stitched levels and
against damaged tables, and the scan shift simulation of both levels. It
took 9 minutes 35 seconds in a clean clone with an empty HOME (commit
9ae59b0, `.ci/run`), with the machine otherwise idle.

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
