=====================================================================
a04 Tie cells of their own at the SRAM, and the GDS antenna stage
=====================================================================

Run g09's partition had two nets over the kit's antenna limit of 200 on its
GDS, counted layer by layer (record a02), and each copy of the partition at
the top carried them. Sign-off's antenna check, the router's
``check_antennas``, passed both. This record holds the cause of each, the
two flow changes that followed (commits e022b23 and 1f41ada), and the runs
that show them.

1. The two nets of run g09
==========================

The count on g09's partition GDS::

    gate in tdl_path at (328.31,173.22): ratio 224.5, Ant.b_Metal2, ... Ant.b_TopMetal2
    gate in tdl_path at (780.215,295.43): ratio 201.0, Ant.b_Metal4, ... Ant.b_TopMetal2
    FAIL  antenna-strict: 6 gate shapes flagged

The new reader of the count (``scripts/antenna_gates.py``) names the pins::

    gate at (328.38, 173.50): u_bank0.u_macro/B_BIST_ADDR[7] (RM_IHPSG13_2P_512x32_c2_bm_bist), ratio 224.5
    gate at (780.10, 297.46): u_write._274_/B (sg13g2_xnor2_1), ratio 201.0

The first is a tied input. Its net ``u_bank0._3__split96`` holds eight SRAM
inputs and one ``sg13g2_tielo`` 8 um above the pin row. A trace of the GDS
from the gate with Metal1 and Metal2 joined finds 0.201 um2 of gate, no
diffusion and 44.9 um2 of Metal2, 42.5 um2 of it inside the SRAM and touching
the pins of bits 2, 3 and 7. The router had joined these three neighbours on
Metal2 and reached the tie only through Metal3. By the LEF, bits 2 and 3
reach their gate only on Metal3 (13.08 um2 of Metal2 each, with no gate on
that layer), so their Metal2 came onto the gate of bit 7 (16.11 um2 of its
own). The LEF's 42.3 um2 of the three pins and 2.4 um2 of routed Metal2
give 44.7 / 0.201 = 222, and the count read 223.6 on Metal2 and 224.5 with
Metal1.

The second is ``net9851``, driven by ``wire9851`` (``sg13g2_buf_8``) about
690 um to the north, with ``u_write._274_/B`` and a flop input as loads. The
run from the north joins the xnor's side of the net only above Metal4, so
that side stands without diffusion up to Metal4 (four gate shapes of one
input, 201.0 from Ant.b_Metal4 up).

2. The changes
==============

Tied SRAM inputs (commit e022b23). The own ratio of every SRAM input was
computed from the LEF as the kit's deck counts it (specification, section
5.3): 43.7 to 84.8 on the address pins, 48.9 to 83.7 on the BIST address
pins, both unbounded on bits 2 and 3, and 23.1 or less on every other input.
A tied input over 25 now gets a tie cell of its own beside its pin at
placement (``TIE_MACRO_RATIO = 25``, ``flow/place.tcl``), 72 in the
partition, and the ECO's tie centring leaves a tie that drives one macro pin
alone. The address pins, driven by logic, keep their diodes.

GDS antenna stage (commit 1f41ada). The ECO now writes ``9_eco``. The new
stage streams it, runs the count, names each flagged gate's instance and
pin, puts a ``sg13g2_antennanp`` beside each such pin, routes those nets
alone again with the trunks held (``flow/antenna_repair.tcl``), and streams
and counts the result, for at most three rounds. It fails when a pin is
still flagged after them, when a flagged gate lies in a trunk, a partition or
a cell that it cannot name, and on any item of the report that it cannot read
or that the summary does not account for (``make test-antenna-strict`` sees
five damaged reports fail). The last database counted becomes ``9_final``,
with the very GDS that was counted. A diode and not a buffer goes beside the
gate because the flagged side of ``net9851`` is the side with the long run:
a buffer beside the gate would hang that run on the buffer's own input.

3. The stage on g09's routed partition (a04a)
=============================================

g09's ``9_final`` (odb, DEF, netlist, parasitics) was copied as ``9_eco``
into a build folder of its own and the stage alone was run at 4 threads
(``make LEVEL=tdl_path THREADS=4 OUT=build/a04_g09/tdl_path -o
build/a04_g09/tdl_path/9_eco.odb antennas``), 17 minutes in all::

    Antenna diode gds_antenna_1_1 beside u_bank0.u_macro/B_BIST_ADDR[7] on u_bank0._3__split96 (ratio 224.5)
    Antenna diode gds_antenna_1_2 beside u_write._274_/B on net9851 (ratio 201.0)
    Antenna round 1: 2 diodes, 2 nets routed again
    Signal pass violations: 0
    [INFO ANT-0002] Found 0 net violations.
    PASS  antenna-strict: no gate shape flagged

The diodes legalized within 10.9 um (13 um from the pin row in the channel,
and 4.5 um from the xnor). The count took 349 s and 309 s, the repair
session 334 s. The results are compared below.

==============================  ==================  ==================
Item                            g09 ``9_final``     after the stage
==============================  ==================  ==================
Gate shapes over 200 (GDS)      6 (224.5, 201.0)    0
Pins flagged                    2                   0
Router's antenna check          0 nets              0 nets
Setup WNS, slow aged            +0.153 ns           +0.153 ns
Hold WNS, fast                  +0.049 ns           +0.049 ns
==============================  ==================  ==================

Sign-off was not run on this database.

4. A partition run with both changes (a04b)
===========================================

``make LEVEL=tdl_path THREADS=4 gds`` in this clone at commit 1f41ada, on a
copy of g09's build folder. The settings file changed, so every stage ran
again from synthesis, and the run took 3,266 s. Placement and the global
route reported::

    Tie cells of their own beside macro pins: 72
    Antenna cells beside SRAM pins: 72

The ECO's antenna rounds gave diodes to 16 nets, as the router's check saw
them. The stage's first count then passed, so no diode of its own went in
and ``9_final`` is the ECO's database::

    PASS  antenna-strict: no gate shape flagged
    antenna-gates: 0 gate shapes read from build/flow/tdl_path/9_antenna_count_0/antenna_strict.lyrdb

Sign-off's layout checks were run on it, with ``signoff run
signoff/tdl_path.toml --only antenna,routing,drc,lvs -j 2 --out
build/signoff/h_ant`` (1,158 s)::

    PASS  antenna      1 of 1 items passed, 16 s
    PASS  routing      6 of 6 items passed, 119 s
    PASS  lvs          10 of 10 items passed, 193 s
    PASS  drc          3 of 3 items passed, 1157 s
    SIGNOFF PARTIAL tdl_path (not signed off): 4 passed; not run: ...

The figures of g09 and of this run are compared below. Timing is the
flow's own single-corner reading of ``9_final``, not sign-off's, and
utilization is from ``scripts/utilization.py``.

==============================  ==================  ==================
Item                            g09                 a04b
==============================  ==================  ==================
Gate shapes over 200 (GDS)      6 (224.5, 201.0)    0
Tie cells of their own          0                   72
Setup WNS, slow aged            +0.153 ns           +0.176 ns
Hold WNS, fast                  +0.049 ns           +0.070 ns
Global route overflow           0                   0
Utilization                     50.8%               50.6%
Sign-off antenna, routing,      PASS                PASS
DRC, LVS
==============================  ==================  ==================

A trace of a04b's GDS from each of the 72 tied pins, with Metal1 and Metal2
joined, found the tie's diffusion on 52 of them. The other 20 are joined to
their tie only through Metal3. Each of these nets holds its pin alone, so
their gates see their own Metal2 and a short stub, at most 17.5 um2 (a
ratio of 87), and the count passes them.

5. Ties placed under their pins (a04c, a04d)
============================================

Two probes tried to have the router join every tie on Metal2, with each tie
placed straight across the channel from its pin, its output under the pin's
Metal2 track, in the nearest free row outside the halo (72 of 72 found a
place, within 0.32 um of the track).

Probe a04c held these ties fixed through every later legalization. It
stopped after 388 s, in the routed clock balance's first global route, on
the clock net that stopped run g08::

    [ERROR GRT-0183] Net clknet_4_1_0_g_gate\[5\].u_gate.gated_clk: heap underflow during 3D maze routing.
    Error: clock_balance.tcl, 18 GRT-0183

Probe a04d left them to the legalizer from there (71 of 72 stayed within
0.32 um of the track) and ran to the GDS in 3,398 s. The count passed, with
setup +0.144 ns and hold +0.040 ns, and the router joined 56 of the 72 on
Metal2 or below, against 52 in a04b. A straight path under the pin does not
decide the router's layer. a04d's placement is the one committed (commit
40ef14d) and used from run g11 on; a04c's fixed ties are not.

6. The stage at the top (a04e)
==============================

g09's top ``9_final`` was copied as ``9_eco`` and the stage alone was run
at 4 threads, with g09's partition views and, as the partition's GDS, the
result of section 3. The count of the whole top, partitions included, took
497 s and passed, and the stage wrote ``9_final`` with the top's timing as
in g09 (setup +0.312 ns, hold +0.057 ns)::

    PASS  antenna-strict: no gate shape flagged

A flagged gate inside a partition stops the top's stage with a message,
since the top cannot mend it. That case was not run.

7. Not run
==========

* Sign-off in full, the flat checks and the hand-off views on a04b.
* The stage's second and third rounds, and a gate that the stage cannot
  name: on g09 one round cleared both pins, and a04b needed none. The
  reader's failures are seen only on damaged reports
  (``make test-antenna-strict``).
* The top's flow from its own ECO with the new stage: the top's run here
  starts from g09's ECO database.
* The address pins' diodes were not traced: whether the router joins them
  on Metal2 is not known.
