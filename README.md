# Moose-TDL

Moose-TDL is the four-path tapped-delay convolver of a wideband channel
emulator. Each clock, a vector of four complex 12-bit samples enters, each of
four paths delays it by its own programmed delay (up to 2,039 samples, held in
four 512x32 two-port SRAMs) and multiplies it by its own complex gain, and the
four paths are summed per lane, scaled and sent on. The block is implemented
on IHP SG13G2 at 117.5 MHz on the long-life (aged) grade, as four hardened
`tdl_path` partitions under the top `moose_tdl`.

![moose_tdl final layout](doc/img/moose_tdl_final.png)

The top at the frozen outline after its ECO stage (run r07, database
`9_final`): the four partitions in a row along the south edge, the top's
logic and its routing in the 300 um band above them, and the monitor
keep-out at the north-east corner. The routed partition is pictured in the
specification, section 6.2. Pictures are written by `flow/image.tcl` and
reduced with ImageMagick.

**Status: not signed off.** The partition passes: run o09 (ECO of commit
88fd5f8 on the routed partition of run o06, signed off at commit ca82215
with `--record`) gives SIGNOFF PASS, with DRC, LVS, timing (setup
+0.031 ns, hold +0.051 ns), electrical limits, IR, antenna, routing,
equivalence and mutants among its checks; its trunk report lists no
exception and its utilization is 51.4%. The top is not signed off: its last
whole run (r07) was laid out on the views of the earlier partition of run
o06 and fails setup by 0.781 ns (a hold delay cell on `tick`), routing, DRC
and LVS (shorts between signal nets and held clock trunks at two places)
and levels. The causes of its setup and routing misses are mended in the
ECO and route scripts (commits 4fa94ba and 88fd5f8), and the partitions now
sit on the top's Metal4 track grid (commit 3b4ba29), but the top was not
laid out again to the end. On the o09 partition (run r09) its detailed
route ended with no marker and the ECO's repairs gave setup +0.125 ns
before and hold +0.056 ns after repair with no delay cell on `tick`; its
route then stopped in a trunk session that found shorts and spacing
errors between held trunks and signal nets beside the clock pins of
`u_path2` and `u_path3`, which neither signal session had reported: the
way trunks are held in a signal session hides some of their shapes near
the partition clock pins.
`make signoff` has not been run in one go, and release 1.0 is not made. Every listed miss and its cause
are in `signoff/pending` and the run records.

**RTL freeze** is declared at commit 6594d98: no later commit changes a file
under `rtl/`. The layout uses the outline that the frozen RTL's measured
cell area gives at 52% partition utilization: 882 x 1,523 um for each
partition and 3,686 x 1,843 um for the die (specification, sections 6.1 to
6.4), which is the locked goal on die area at both levels.

## Targets and results

The table below compares the specification's targets with the measured
figures. The partition's figures come from run o09 (commit 88fd5f8, signed
off at ca82215), the top's from run r07 (commit 568e3ea, signed off at
dda4e19) and the flat figures from run f03 (the o06 partition under the r07
top; not repeated on o09). Every run is
listed in `runs/runs.csv`, and each record named in the last column is in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C_aged` (max RC) | 8.51 ns (117.5 MHz) | tdl_path +0.031 ns (passes); moose_tdl -0.781 ns, `tick` to `u_commit` (missed) | o09, r07 |
| Hold at `fast_1p32V_m40C` (min RC) | 50 ps uncertainty | tdl_path +0.051 ns; moose_tdl +0.051 ns | o09, r07 |
| Latency at zero delay | at most 15 cycles | 14 cycles | bench `workload`, o09 |
| Throughput | 1 vector per cycle | 1.000 vectors per cycle | bench `workload`, o09 |
| Partition utilization | 52% (50% to 54%) | 51.4% of the core less macros and halos (`scripts/utilization.py`) | o09 |
| Die area (goal) | 1,343,286 um2 partition, 6,793,298 um2 top | partition 1,343,286 um2; top 6,793,298 um2 (both pass) | o09, r07 |
| Clock skew and insertion, flat over both levels | 0.7 ns, 5.1 ns | skew 0.528 ns at slow and 0.280 ns at fast over 7,296 sinks, insertion 4.315 ns (passes) | f03 |
| Flat timing across the hierarchy | no negative slack | setup -0.857 ns in func (the top's `tick` miss), +4.491 ns in shift; hold +0.029 ns (`u_combiner.total`) | f03 |
| Clock trunks | Metal4 and Metal5, double width and spacing | tdl_path: 383 trunk nets, no exception; moose_tdl: 132 trunk nets, no exception | o09, r07 |
| Electrical limits | 0.9 ns data slew, 0.4 ns clock slew, fanout 8 | tdl_path: every item passes, the worst SRAM input 0.248 ns at slow (was 0.6005 ns against the SRAM's 0.5952 ns in o08); moose_tdl: every item passes, port buffers included | o09, r07 |
| Static IR drop | 1.25% per level | both levels pass | o09, r07 |
| DRC, LVS, antennas | no violation | tdl_path clean (DRC 0 markers, LVS and routing pass); moose_tdl: antennas pass, DRC 10 markers (Metal4 and Metal5 spacing), routing check 20 markers and LVS 4 shorts, all at two places in the band (missed) | o09, r07 |

## Closed and open

Closed:
- The partition `tdl_path` at the frozen outline: SIGNOFF PASS in run o09
  (28 checks, `--record`), trunk report with no exception over 383 trunk
  nets, utilization 51.4%, hand-off views and abstract check. The release
  bars (`signoff run signoff/tdl_path.toml --release`, from the working
  checkout with the lock beside it, on o09's layout at commit d759b3b) give
  SIGNOFF PASS with 30 checks, lock and record among them.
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
  the trunks held. The trunk reports list no exception over 383 partition
  trunk nets (run o09) and 132 top trunk nets (run r07).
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
  +0.051 ns against sign-off's +0.0310 and +0.0513 ns. A marker against a held
  trunk, a Recheck marker or a marker off Metal4 and Metal5 on one, or a
  diode on a trunk, sends the trunk back to a trunk session of its own (run
  e03 cleared e02's two shorts so), and passing trunks stay out of the
  antenna repair. Delay cells are barred from its electrical repair, which
  works to a 25% margin, also against the SRAM pins' own limits (run o09),
  and tie cells far from their loads move to them (run o07).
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
- The top (run r07) was laid out on the views of the o06 partition, not on
  the passing partition of o09, so `levels` fails. Its setup fails by
  0.781 ns: the ECO's hold session, with the fast corner alone, put a delay
  cell (0.82 ns at slow) on `tick` to mend 23 ps of hold margin. The hold
  session now loads both corners with a 0.1 ns setup margin (commit
  4fa94ba); on the partition (o09) it gave the same hold and setup as
  before, and at the top (r09) it put 4 hold buffers and no delay cell on
  `tick`, but that ECO stopped before its final timing.
- The top's routing check finds 20 markers and LVS 4 shorts (run r07),
  between signal nets and held trunks in the band above partitions 2 and 3.
  There the ECO's signal pass had left 14 Recheck markers (regions that the
  router left unfinished when its 24 iterations ran out) and one Metal2
  marker, each naming one held trunk, and `outline_artefacts` had counted
  them apart as artefacts of the trunks' outline copies. Since commit
  88fd5f8 only a one-trunk marker on Metal4 or Metal5 that is not a Recheck
  counts apart, and the ECO hands any other trunk so named back to a trunk
  session (at the top in r09: 21 Recheck markers on four trunks, handed
  back; the trunk session then stopped on the shorts of the next item).
  Holding the trunks as special wiring of
  their exact shapes instead (commit 4fa94ba) crashed the detailed router
  at both levels (signal 11 in `dbITerm::setAccessPoint` while it wrote
  access points), so it was taken back (commit 085233c).
- The top's detailed route hides shorts beside the partition clock pins
  (runs r07, r08, r09). The signal sessions hold each routed trunk as an
  outline copy (its wire read back at the layer's width with patches over
  its Metal4 and Metal5 segments); near the partitions' clock pins, where
  the trunks reach the pins with jogs, they route signal nets into shapes
  of the trunks without a marker. In r09 a later trunk session, with every
  net held, reported 6 shorts and 4 spacing errors there, at the places of
  r07's sign-off shorts; two of them are signal wires laid straight through
  a trunk's via stack and through a trunk's Metal5 segment, so the signal
  sessions did not see those trunk shapes at all. Holding the trunks as special wiring of their
  exact shapes (commit 4fa94ba) crashed the router (signal 11 in
  `dbITerm::setAccessPoint`) and was taken back. In r08 (pins 0.04 to
  0.28 um off the top's Metal4 tracks) the signal session kept a spacing
  marker of a trunk with itself at a clock pin and stalled; with the pins
  on the track grid (r09) it settled, but 3 of the 4 trunks still reach
  their pins with a jog. Next: find the shapes that the outline copy
  misses, land the trunks straight on the pins, and stop the stage on a
  trunk session's check after each signal pass.
- The top's guides are not applied (runs n02, n03). The register file's
  region stopped the resizer (RSZ-2008: its registers piled up at the
  region's corners); the first combiner level's regions placed, but the
  global router's detours round them left setup at -1.63 ns after repair;
  the output stage's region overflowed the band. The register file lies by
  the APB pins unguided.
- `make signoff` (both levels from a clean checkout, both sign-off runs and
  the own checks) has not been run in one go, and release 1.0 is not made.
  The stages of runs o06, o07, o08 and r07 were run in order in clean
  clones; the partition's route stage was restarted once with a changed
  trunk session, and the ECOs of o07, o08 and o09 ran in copies of o06's
  build folder up to `8_route`.
- The kit has no SRAM view at -40 C: its `fast_1p32V_m55C` view stands in
  for the corner `fast_1p32V_m40C` at both levels.
- Mutant survivors that are argued equivalent in the design review:
  `apply_pending` never reset in `tdl_path`, `cfg_apply` stuck at 1 in a
  profile load, and `u_commit.load` inverted for the ramp field (equivalent
  in functional mode only).
- The partition's hand-off views and abstract check were built on the o09
  layout (run o09: the check passed the clean views and failed every damaged copy); the top's were not built on a final layout.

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
took 14 minutes in a clean clone with an empty HOME (commit d31bdb9), while
layout and sign-off runs shared the machine.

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
