# Moose-TDL

Moose-TDL is the four-path tapped-delay convolver of a wideband channel
emulator. Each clock, a vector of four complex 12-bit samples enters, each of
four paths delays it by its own programmed delay (up to 2,039 samples, held in
four 512x32 two-port SRAMs) and multiplies it by its own complex gain, and the
four paths are summed per lane, scaled and sent on. The block is implemented
on IHP SG13G2 at 117.5 MHz on the long-life (aged) grade, as four hardened
`tdl_path` partitions under the top `moose_tdl`.

![moose_tdl final layout](doc/img/moose_tdl_final.png)

The top at the frozen outline after its ECO stage (run g19, database
`9_final`): the four partitions in a row along the south edge, the top's
logic and its routing in the 300 um band above them, and the monitor
keep-out at the north-east corner. The routed partition is pictured in the
specification, section 6.2 (`doc/img/tdl_path_final.png`, also from g19).
Pictures are written by `flow/image.tcl` and reduced with ImageMagick
(720 and 800 px, 256 colours).

**Status: the current commit is signed off by run g24: `make signoff
SIGNOFF_THREADS=8` in one go from a clean clone of commit f3dc0b5 (empty
build folder, empty HOME), which gives SIGNOFF PASS at both levels with
`--record` (28 and 29 checks) and passes every own check of `make
signoff`: the layer-by-layer antenna count on both levels' GDS, flat
timing and flat clock over both levels, utilization, trunk reports of
every clock tree without exception (`tdl_path`: clk 728 trunk nets;
`moose_tdl`: clk 160 and pclk 59), the bad-input cases of `make
test-checks`, scan shift, four-state, the hand-off views and the abstract
check (13,497 s; record g24).** Commits after f3dc0b5 change only records,
documents and tests. Among them, the testbench's `TAPS` is now a
parameter with the same default, 1, for `make test-taps` (commit fe20239);
CI runs the bench, coverage and mutants checks on it at both levels, and
they passed in the clean-clone run of fe20239. While the run's top sign-off was under way, a make of the
top's picture, started by hand in the run's build folder without the
run's settings, laid out the top again from its floorplan to its trunk
session over the run's files; the final databases, GDS, SPEF and
netlists that sign-off read were not touched. Those stages were made
again with the run's settings before the own checks read them, and came
out byte-identical to the same stages of run g22; the top's trunk report
read the global route's log while it was being written again, and run
again on the finished log it reads the same (record g24, section 4). The release bars were not run on g24's layouts, and no
tag marks them.

Release 1.1 (tag `v1.1`) is run g19, the same one-go run of commit 7d00277
on the machine that this one replaced: SIGNOFF PASS at both
levels (28 and 29 checks), every own check of that commit, and the release
bars (30 and 31 checks, from commit 15d4467). Run g20 repeated it with
byte-identical files (records g19 and g20). Its trunk figures are of the
`clk` tree alone: the trunk check of that commit read neither the `pclk`
tree nor the nets into the partition clock pins, which its flow left as
0.20 um Metal4 at the pins (record x02). On this machine the same flow
gives another partition clock tree than g19's (record g22), and with it
release 1.1's flow leaves 4 markers at the top (probe r1).

Release 1.0 passes sign-off and its release bars at both levels (run g09:
SIGNOFF PASS, 28 and 29 checks with `--record`, setup +0.153 and +0.312 ns,
hold +0.049 and +0.057 ns; release bars 30 and 31 checks), and every own
check that `make signoff` ran at that commit passed. What is not signed
off in release 1.0: the layer-by-layer antenna count on the GDS flags two
nets in the partition, so in each of its four copies (224.5 on a tied SRAM
input and 201.0 on an east-column net), and its hand-off LEFs carry no
antenna figures. Both are answered in later commits (records a03 and a04),
and release 1.1 (run g19) passes with both.

**RTL freeze** is declared at commit 6594d98: no later commit changes a file
under `rtl/`. The layout uses the outline that the frozen RTL's measured
cell area gives at 52% partition utilization: 882 x 1,523 um for each
partition and 3,686 x 1,843 um for the die (specification, sections 6.1 to
6.4), which is the locked goal on die area at both levels.

## Targets and results

The table below compares the specification's targets with the measured
figures of run g24 (`make signoff` in one go at commit f3dc0b5, both
levels signed off with `--record` inside it; record g24). The release bars
were last run on release 1.1's layouts (run g19, record g19); release
1.0's figures are those of run g09 (record g09).
Every run is listed in `runs/runs.csv`, and each record named in the last
column is in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at `slow_1p08V_125C_aged` (max RC) | 8.51 ns (117.5 MHz) | tdl_path +0.141 ns; moose_tdl +0.290 ns (both pass) | g24 |
| Hold at `fast_1p32V_m40C` (min RC), kit's cell view with pin capacitance ranges | 50 ps uncertainty | tdl_path +0.022 ns; moose_tdl +0.073 ns | g24 |
| Latency at zero delay | at most 15 cycles | 14 cycles | bench `workload`, g24 |
| Throughput | 1 vector per cycle | 1.000 vectors per cycle | bench `workload`, g24 |
| Partition utilization | 52% (50% to 54%) | 52.0% of the core less macros and halos (`scripts/utilization.py`) | g24 |
| Die area (goal) | 1,343,286 um2 partition, 6,793,298 um2 top | partition 1,343,286 um2; top 6,793,298 um2 (both pass) | g24 |
| Clock skew and insertion, flat over both levels | 0.7 ns, 5.1 ns | skew 0.554 ns at slow and 0.339 ns at fast over 7,296 sinks, insertion 4.731 ns (pass) | g24 |
| Flat timing across the hierarchy | no negative slack | setup +0.141 ns in func, +4.356 ns in shift; hold +0.028 ns (pass) | g24 |
| Clock trunks | Metal4 and Metal5, double width and spacing | tdl_path: clk 728 trunk nets; moose_tdl: clk 160 and pclk 59 trunk nets, the four nets into the partition clock pins among the clk count; no exception (pass) | g24 |
| Electrical limits | 0.9 ns data slew, 0.4 ns clock slew, fanout 8 | every item passes at both levels (sign-off) | g24 |
| Static IR drop | 1.25% per level | both levels pass | g24 |
| DRC, LVS, antennas (sign-off) | no violation | both levels clean | g24 |
| Antennas, layer by layer on the GDS (own check) | ratio 200 | no gate flagged at either level, neither needing a repair round | g24 |
| Release bars | nothing open | not run on g24's layouts; on release 1.1's, SIGNOFF PASS, 30 checks (tdl_path) and 31 (moose_tdl) | g19 |

The worst setup and hold path of each level and of the flat check, what
limits each and what would be tried next, are in record g19, section 4,
for release 1.1's layouts; they were not read again on g24's.

## Closed and open

Closed:
- No partition clock net crosses a bank any more (commit 61ac3e1, record
  k04). Trunks cannot run north or south over an SRAM, and 25 trunks of
  g09's tree did, so the global router found their only route, through the
  east column, in its overflow iterations, dropped the trunk rule there
  (GRT-0273) and twice crashed after it (GRT-0183). Delay buffers that the
  tree builder strands beyond a bank move back into their gap, and the loads
  of a tree net in a far gap move behind a buffer in the column. Runs g10
  and g11 logged no GRT-0273 in the routed balance or the global route (38
  and 15 extra iterations, against 96 in g09).
- Synthesis repeats exactly (commit 45c0941, record s02): `splitnets` added
  wires in heap-address order, and a `sort` before the generated names are
  numbered fixes it. Runs g11 and g12, two clean clones of one commit, gave
  byte-identical databases at every stage that both reached (record g11),
  and runs g16 and g17 gave byte-identical netlists and databases at every
  stage of both levels, final databases included (record g16). Run g18, on
  a replaced machine, gave the same partition databases again (record g18,
  section 7).
- Tied SRAM inputs whose own metal in the LEF gives a ratio over 25 (the
  BIST address pins, 72 per partition) get a tie cell of their own in the
  pin channel under the pin (specification, section 5.3; record a04).
- A GDS antenna stage after the ECO (`9_eco` to `9_final`): the level's GDS
  is counted layer by layer, each flagged gate gets a diode beside it and
  its net is routed again, up to three rounds, and the stage fails on a
  gate left over. On g09's routed partition one round cleared both of
  release 1.0's nets (record a04). The count is also an own check of `make
  signoff` at both levels.
- Antenna figures (`ANTENNAGATEAREA`, `ANTENNADIFFAREA`, partial metal and
  cut areas by layer) on every signal pin of both hand-off LEFs and of the
  partition view that the top reads (`scripts/lef_antenna.py`; integration
  notes, section 10.5). The abstract check compares them with a recount on
  the routed database and fails on a copy with one figure damaged. With
  them the top keeps a diode beside 412 of the 1,532 partition pins, those
  whose own metal calls for one (record a03).
- The filter lengths that the design does not build are tested: `make
  test-taps` (`scripts/taps_bench.py`, commit fe20239) writes under
  `build/` a copy of the top whose four path instances set `TAPS` to 2 or
  3, builds the top's bench with its own `TAPS` set to the same, and runs
  the bench's twelve runs. All pass at both lengths. With the filter's
  output width taken from the wrong length built in (`rtl/tdl_fir.sv`,
  line 8, `TAPS == 2` in place of `TAPS == 3`), all twelve runs fail at
  both lengths, and `make test` requires that they do. At `TAPS` 1, the
  design's value, that line gives 12 either way, so no output of the design
  as built can show it: the same fault at `TAPS` 1 passes all twelve runs
  (`scripts/taps_bench.py --taps 1 --fault fir_width`, run by hand at
  fe20239).
- The mutant that inverts `u_commit.load` for the ramp field is caught: in
  test mode the open clock gates reload the pending set between the last
  two `clk` edges before a commit's load, and part `open_gates` of the
  `commit_cases` run sees the difference (design review; 19 of 20 control
  mutants caught at the top).
- The top's 0.2 ns setup margin is derived in the specification (section
  11.1) from the two port budget reference pins of g07 and g09, and the
  flat check now reports their shift on every run.
- Run g10's two misses (record g10): the routed balance gives one delay
  buffer to a net's registers only within one gap or the column, and the
  ECO buffers a driver other than a buffer that drives a moved cell over
  300 um away (commit a62920d). g11's ECO reported no slew miss at slow;
  its typical corner, where g10's clock slew miss lay, was not timed.
- Both levels at the frozen outline, built by `make signoff` in one go
  (run g09, commit f84a3dd): SIGNOFF PASS at the partition (28 checks) and
  the top (29 checks), both with `--record`, and every own check of the run:
  flat timing and flat clock over both levels, trunk reports with no
  exception over 367 and 278 trunk nets, utilization 50.8%, scan shift and
  four-state simulation, hand-off views and abstract check. The release
  bars on g09's layouts give SIGNOFF PASS with 30 and 31 checks (lock,
  levels and record among them). Release 1.0 is this commit,
  with the antenna item below open. Run g06 (commit 36c0b29) had passed
  the same in one go before the diode and margin changes.
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the design-review log
  (`doc/design_review.rst`, R1 to R16).
- The bit-exact reference model (`model/`) and its tests.
- The full RTL of both levels (`rtl/`), frozen at commit 6594d98, and the
  self-checking testbench (`tb/`, twelve runs). Bench, coverage and mutants
  pass at both levels in CI: lines 100% and branches 100% at both levels.
  The `reset_race` part of the `commit_cases` run opens the race of design
  review R14 at six of twelve release phases of `rst_n` and fails on a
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
  beside the partition clock pins (runs r07 to r09).
- Each top trunk that feeds a partition lands on the partition's Metal4
  clock pin at the rule's width (`land_partition_pins` in
  `flow/trunk_route.tcl`, run at the end of every trunk session of the
  top; record x02). The detailed router narrows a rule's wire to minimum
  width near its pins, and the installed OpenROAD cannot turn that off, so
  each of the four reached its pin with 2 to 2.5 um of 0.20 um Metal4.
  The landing replaces that lead with the rule's width from the
  partition's edge, 0.2 um into the pin, where the partition's abstract
  keeps its Metal4 obstruction at least the rule's spacing away; the
  partition's own trunk covers the pin's inner 0.3 um, and a landing drawn
  from the pin's access point left a 0.17 um notch beside the pin (M4.b,
  8 markers in probe p2's sign-off DRC; commit f3dc0b5, record x02,
  section 5). While the trunk session routes, Metal4 and
  Metal5 are blocked from each partition's edge to 3 um above it, but over
  its clock pin, so that no trunk takes the access of the partition's
  signal pins (run g22 stopped on that; probe p2 routes clean with it).
  Run g24 passes sign-off with both in one go.
- The trunk report (`make trunks`, and `LEVEL_trunks.rpt` in each hand-off
  folder) walks the tree of every clock port of the level (`clk`, and
  `pclk` at the top) and counts a net into a partition clock pin as a
  trunk; it fails on a trunk segment off Metal4 and Metal5 away from its
  pins or narrower than double width on them. `make test-checks` sees it
  fail on two damaged copies of the routed top, a `pclk` trunk with 20 um
  of Metal3 and one with 20 um of single-width Metal4 (record x02). On
  run g24's layouts it reads 728 clk trunk nets in the partition and 160
  clk and 59 pclk trunk nets at the top, none with an exception.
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
  skew and insertion, partition utilization, pin tables, the abstract
  check and the layer-by-layer antenna count, each seen to fail on a bad
  input.
- A diode cell beside each SRAM address pin of the partition before global
  routing (commit 0fda1e1, 72 cells): the address pins carry 44 to 85 of
  antenna ratio in the SRAM's own metal, which the router's check leaves
  out. g06's three address nets over the limit have no counterpart in g07
  or g09 (record a02). A diode cell beside each input port of the top but
  the clocks (commit 5aa143e, 169 cells): g06's top input net at 202.0 has
  no counterpart in g09.
- The top repairs setup to a 0.2 ns margin (commit 5aa143e): the input and
  output budgets count from the mean clock arrival at all the block's
  registers, which the top's sessions do not see, and the flat check read
  0.144 and 0.163 ns less slack than the top's sign-off in g06 and g07
  (g07 failed flat setup by 0.133 ns, record g07). In g09 the top alone has
  +0.312 ns and the flat check +0.153 ns.
- The ECO's antenna rounds no longer leave a net: one that still breaks the
  rule after three rounds gets a buffer beside its driver (commit d219880).
  On g04's ECO input, which had left `path_data[26]` at 409.5, the buffer
  cleared it and the ECO's timing stayed at setup +0.138 ns and hold
  +0.040 ns (probe e11); refreshed global routes had not (probes e09, e10).
  Neither g06, g07 nor g09 needed it.
- The clock tree stages of both levels share the builder's run, the clock
  gate buffers, the trunk rule and the stage reports (`flow/clock_tree.tcl`,
  commit 375d9ec; both levels' tree databases came out byte-identical).
- Synthesis repeats exactly (commit bb4c7aa, record s02). `splitnets` adds
  its wires in the order of their heap addresses, which changed the
  generated net numbers from run to run, and the design is now sorted by
  name before those numbers are given. Three pairs of syntheses in clean
  clones at two paths gave one netlist per level, with the cells of g09,
  and the partition's stages up to global routing came out byte-identical
  in two clones.
- Release 1.1 (run g19, commit 7d00277; record g19). g18's two flat
  misses are closed: the flat clock skew at slow is 0.639 ns (g18
  0.717 ns) and the flat hold +0.025 ns (g18 -0.008 ns). Commit 6d0a9a0
  gives every partition pin its own buffer and centres the buffer that
  drives each pair (routed pin spread 0.051 ns, g18 0.194 ns), and the
  top's ECO repairs hold to 0.11 ns. Release 1.0's two GDS antenna nets
  and its LEFs without antenna figures (records a03 and a04) are closed in
  the same run: the antenna count flags no gate on either level's GDS, and
  the abstract check compares 2,418 antenna figures of the partition LEF.
- The 55 ps by which the flat check read the partition-to-combiner hold
  path tighter than the top's sign-off in g18 is traced (probe f05): 46 ps
  came from the fast standard-cell view (the flat check read the kit's
  view, revision 0.1.4, whose pin capacitance ranges widen every hold
  check; g18's sign-off read the installed flow's platform copy,
  revision 0.1.3, whose ranges are nominal) and 9 ps from timing the
  partition flat rather than through its Liberty view. Since commit
  1299734 both sign-off configurations name the kit's views at typical
  and fast, so sign-off and the flat check read one view.

- Release 1.1 repeats: run g20, `make signoff` in a second clean clone
  of commit 7d00277, gave SIGNOFF PASS at both levels with g19's figures,
  passed every own check, and wrote all 123 netlists, databases, DEF,
  SPEF, GDS, LEF and Liberty files of both levels and both hand-off
  folders byte-identical to g19's (`scripts/stage_sums.py`, which leaves
  a SPEF's date line and a GDS's write times out; record g20).

Open:
- The flow's repairs read the kit's fast view without its pin capacitance
  ranges (as g18's sign-off timed it), while sign-off now reads it with
  them. The partition's 0.05 ns hold margin in the flow gives +0.025 ns
  at sign-off, and the top's 0.11 ns gives +0.080 ns. Probe h01 repaired
  the partition's hold on the ranged view from g19's routed database: 141
  hold buffers instead of 54, and sign-off hold +0.035 ns (setup
  +0.141 ns); the other 15 ps are lost between the repair's global-route
  estimates and the detail-routed extraction. Not kept; the release's
  flow is unchanged.
- GRT-0183 is a fault of the installed OpenROAD (26Q2): its 3D maze route
  aborts when it finds no legal path for an edge. The flow's way into it,
  trunks across the banks, is closed (record k04), and no run or kept probe
  since has dropped a trunk rule. Two probes reached it without a dropped
  rule, a variant of the bridges that was not kept (k04) and SRAM ties
  fixed under their pins (a04c), so a layout can still meet it.
- The clock nets still overflow in the global route's first extra
  iterations: on g09's placement with the kept tree, 33 trunk edges at
  iteration 5, 5 at iteration 10, 1 at 15 and none later (record k04), in
  channel rows where several trunks leave for the column and on the L
  route of one trunk from a channel to a bridge in the band. On g14's
  placement (probe q1, record g16, section 7) the clock nets were in the
  extra iterations until iteration 15: the column beside bank 3 carries
  the traffic from channels 1 and 3 to the band, and the tree of clock
  gate 7 runs from channel 3 through it. Staggering the column bridges in
  six lanes kept the clock nets in overflow until iteration 30, so it was
  not kept. g16, g18 and g19 logged no GRT-0273 at either level and no
  GRT-0183; the partition global route of g18 and g19 ran 15 extra
  iterations.
- Of the 72 tie cells of their own, the router joined 16 (probe a04d, the
  committed placement) to 20 (run a04b) to their pins only through Metal3;
  their gates then see at most 17.5 um2 of Metal2, a ratio of 87, which the
  count passes.
- The top's guides are not applied (runs n02, n03). The register file's
  region stopped the resizer (RSZ-2008: its registers piled up at the
  region's corners); the first combiner level's regions placed, but the
  global router's detours round them left setup at -1.63 ns after repair;
  the output stage's region overflowed the band. The register file lies by
  the APB pins unguided.
- On the machine of run g22 the unchanged flow gives the partition another
  clock tree than g19's (`6_cts_balanced` on; netlist and scan database
  identical; record g22). The cause was not looked for. Sign-off still
  passes on it (hold +0.022 ns against g19's +0.0255 ns).
- The kit has no SRAM view at -40 C: its `fast_1p32V_m55C` view stands in
  for the corner `fast_1p32V_m40C` at both levels.
- Mutant survivors that are argued equivalent in the design review:
  `apply_pending` never reset in `tdl_path` and `cfg_apply` stuck at 1 in a
  profile load. Neither argument has been checked against test mode.
- The column bridge of the clock tree is made by the same database edits as
  the routed balance's delay buffer (`flow/clock_tree.tcl` and
  `flow/routed_balance.tcl`); the two are not yet one procedure. The
  strengthening of tree drivers by load slew is written twice, in
  `flow/cts.tcl` and `flow/cts_top.tcl`. Merging either changes the
  flow files of release 1.1, so it waits for the next release run.
  `tests/trunks/damage_trunk.py` reads wire segments as
  `scripts/trunk_report.py` does; the two are kept apart so that the bad
  input does not rest on the reader of the check it tests.

## Building and testing

The test command is

    make test

which runs the model's tests, the grade script's refusal case, the
four-state simulation, the check that a make of one level inherits none of
the other level's settings (`make test-level-env`), the layer-by-layer
antenna count on one-gate layouts that must fail and pass (`make
test-antenna-strict`), the stage checksum comparison on small build folders
that must compare equal and on damaged copies that must not (`make
test-stage-sums`), `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow through placement and scan stitching of `tdl_path`
and then `moose_tdl` (on the placed partition's views), `signoff run
--early` on both stitched databases, the floorplan check on both levels and
on a damaged copy of each, the pin tables against both stitched levels and
against damaged tables, the scan shift simulation of both levels, and the
top's bench with the four paths at `TAPS` 2 and 3 and, as its bad input,
with the filter width fault that every run must catch (`make test-taps`). It
took 9 minutes in a clean clone with an empty HOME (commit fe20239,
`.ci/run`, 512 s, with nothing else running).

The flow stages run per level, each keeping its database under
`build/flow/LEVEL/`: `synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`,
`global-route` (for the partition, the routed clock balance first),
`route` (trunk session, then signal session), `eco` (setup session at slow,
hold session at fast, trunk session, signal route with antenna rounds, and
a trunk session again for any trunk that a marker or a diode involves, up
to four passes, written as `9_eco`), `gds` (the ECO's layout streamed and
counted layer by layer for antennas, with a diode beside each flagged gate
and its net routed again, up to three rounds, written as `9_final` with its
GDS) and, for the partition, `views`. The
top takes the partition's routed views with `PARTITION_STAGE=views`. Each
stage is redone when the content of its sources or settings changes.

    make signoff

builds both levels to GDS and runs `signoff run --record` on each (the
partition's while the top is laid out; the top's after it, since its
`levels` check reads the partition's run), then the own checks:
the layer-by-layer antenna count on both levels' GDS (beside the sign-off
runs), four-state and scan shift simulation, the trunk report of every
clock tree of each level, flat timing
and flat clock skew and insertion (`make flat-timing flat-clock`, on the
netlists and parasitics of the two sign-off runs), partition utilization,
the bad-input cases of those checks (`make test-checks`), and the hand-off
views of both levels with the partition's abstract check and its
bad-input cases.

    make antenna-strict LEVEL=tdl_path
    make antenna-strict LEVEL=moose_tdl

count antenna ratios layer by layer on a level's GDS with a run-time copy
of the kit's antenna deck (`scripts/antenna_strict.py`; record a02), as
`make signoff` does.

    make stage-sums
    python3 scripts/stage_sums.py compare FIRST SECOND

write the sha256 of every netlist, database, DEF, SPEF, GDS, LEF and
Liberty file of both levels' stages and hand-off views to
`build/stage_sums.txt`, and compare two such lists, so that two runs of one
commit can be compared file by file. A SPEF's `*DATE` line and a GDS's
write times are left out of the sums; nothing else is.

    make handoff LEVEL=tdl_path
    make handoff LEVEL=moose_tdl
    make abstract-check

write the hand-off views of a level into `build/handoff/LEVEL/` (GDS, LEF,
Liberty at three corners, netlists, SPEF, SDC, pin order, trunk report and
a manifest) and compare
the partition's views with its routed layout (`doc/integration.rst`,
sections 10 and 11).

Tools used from the machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and its Python module,
ImageMagick for the pictures, Python 3 with pytest, and the IHP SG13G2 kit
under `$PDK_ROOT/ihp-sg13g2`. The flow takes the kit's extraction rules from
the OpenROAD flow scripts under `$FLOW_HOME` (`/opt/orfs/flow` on this
machine), so `FLOW_HOME` must be set for any stage from detailed routing on.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stages from synthesis to GDS, settings by level, own checks (`checks.mk`) |
| `scripts/` | grade set-up, floorplan and scan target check, scan shift and four-state simulation, the bench at other filter lengths, trunk report, flat timing and clock, utilization, abstract check, antenna count, stage checksums |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, design review, layout pictures |
| `runs/` | run table and run records |
| `tests/` | test inputs and damage scripts for the own checks |
