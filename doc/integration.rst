==============================
Moose-TDL Integration Notes
==============================

1 Design
========

Moose-TDL is delivered as the hard block ``moose_tdl``, the four-path
tapped-delay convolver of the wideband channel emulator. The emulator chip
carries four of these blocks, one for each link of a 2x2 MIMO fader
(Moose-TDL Specification, section 1). Each block contains four hardened
``tdl_path`` partitions, and each partition holds four 512x32 two-port SRAMs,
so the layout of one block holds 16 macros. The block is implemented on
IHP SG13G2 and closed at 117.5 MHz on the long-life grade, whose slow corner
ages the cell and SRAM views by 1.08 (specification, section 8).

The block has no parameters. The chip instantiates ``moose_tdl`` four times.
The four blocks share ``clk``, ``rst_n`` and ``tick``, and software gives
them the same commit target, so that a channel update lands on one tick in
every block (Moose-TDL Interface Specification, sections 4 and 6.4). Each
block is an APB slave of its own, with its own ``psel``.

The function is specified in the Moose-TDL Specification and everything seen
at the ports and registers in the Moose-TDL Interface Specification. Figures
below are taken from those documents, from the README and from the hand-off
views, as stated in each place.

2 Ports
=======

2.1 Edges and budgets
---------------------

The ports and their function are listed in the interface specification,
section 2. Their edges (specification, section 6.1) and their timing budgets
(specification, section 2) are given below. Every minimum delay is 0.0 ns.

=================  ================================================  ==========================  =======  ===========  ============
Interface          Ports                                             Edge                        Clock    Input delay  Output delay
=================  ================================================  ==========================  =======  ===========  ============
Sample input       ``in_valid``, ``in_data[95:0]``                   west                        clk      3.4 ns
Sample output      ``out_valid``, ``out_data[95:0]``                 east, below the keep-out    clk                   4.3 ns
Timer tick         ``tick``                                          north                       clk      3.8 ns
APB                ``paddr[11:0]``, ``psel``, ``penable``,           north                       pclk     9.0 ns       8.0 ns
                   ``pwrite``, ``pwdata[31:0]``, ``prdata[31:0]``,
                   ``pready``, ``pslverr``
Clocks, resets     ``clk``, ``rst_n``, ``pclk``, ``presetn``         north, ``clk`` and
                                                                     ``rst_n`` near the centre
Scan on clk        ``scan_in[18:0]``, ``scan_out[18:0]``             north                       clk      3.4 ns       4.3 ns
Scan on pclk       ``scan_in[19]``, ``scan_out[19]``                 north                       pclk     9.0 ns       8.0 ns
Test controls      ``scan_en``, ``test_mode``                        north                       none
=================  ================================================  ==========================  =======  ===========  ============

The delays are counted from the mean clock arrival at the block's own
registers, not from the clock port. The chip must therefore clock the
registers that face the block with the block's insertion delay (section 3.3)
taken into account. In functional operation ``scan_en`` and ``test_mode``
are held at 0.

2.2 Drive and load
------------------

The block's constraints and its sign-off configuration drive every input,
the clock ports included, by a ``sg13g2_buf_4`` and load every output with
20 fF. The transition must stay at or below 0.9 ns on data nets and 0.4 ns on
clock nets (specification, section 2).

3 Clocks
========

3.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other (specification,
section 7.1). Every crossing between them is synchronized inside the block,
so the chip needs no phase relation and no timing constraint between them;
only the ratio of their periods is bounded (below). The periods in each mode
are given below.

========  =====================  =================  ===============================
Port      Mode ``func``          Mode ``shift``     Use
========  =====================  =================  ===============================
``clk``   8.51 ns (117.5 MHz)    40 ns (25 MHz)     core clock, sample stream, tick
``pclk``  20 ns (50 MHz)         40 ns (25 MHz)     APB register file
========  =====================  =================  ===============================

In the mode ``func`` the ``pclk`` period must lie between 2 and 3.5 ``clk``
periods (17.0 ns to 29.8 ns with the 8.51 ns ``clk``): the commit handshake
and both reset sequences rely on it (Moose-TDL Interface Specification,
section 6.2). The mode ``shift`` moves scan data only.

The uncertainty is 0.25 ns for setup and 0.05 ns for hold, with a 5% derate
on cells and nets on top of it.

3.2 Clock drive
---------------

Each clock port is driven by a ``sg13g2_buf_4`` in the block's constraints,
and its transition must stay at or below 0.4 ns. The timing models are
written without that driver, so the chip times its own clock driver into the
capacitance of the model's clock pin. The setup, hold and insertion values of
the models are single numbers computed with an ideal edge at the clock port.
A slower edge delays the block's first clock buffer, and the models do not
follow it. The abstract check (section 11) reports how much a 0.4 ns edge at
the ``tdl_path`` clock pin moves the insertion delay in the layout.

3.3 Insertion delay and skew
----------------------------

The block's clock trees run from each clock port to the registers and the
SRAM clock pins. The specification limits the insertion delay to 5.1 ns and
the skew to 0.7 ns over all core registers and macro clock pins, measured flat
across both levels (specification, sections 2 and 7.2). The timing models
carry the insertion delay of each clock port as its ``min_clock_tree_path``
and ``max_clock_tree_path`` values at each corner. The figures of this
release are those of the hand-off run and are read from its models.

The chip's clock tree should bring ``clk`` to the four blocks with equal
arrival, balanced against the block's ``max_clock_tree_path``, because the
port budgets of section 2.1 count from the clock arrival inside the block.

4 Resets
========

4.1 Each domain alone
---------------------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low,
asserted asynchronously and released through a synchronizer of their own
inside the block (specification, section 7.3), and each domain can be reset
while the other runs. What each reset does at the ports is given below, from the
interface specification, sections 6.1 and 6.2.

===========  ==========================================  ==========================================  ===========================================
Reset        Clears                                      Ports while asserted                        After release
===========  ==========================================  ==========================================  ===========================================
``rst_n``    data path, tick count, parity flags,        ``in_valid`` and ``tick`` ignored,          first vector accepted before the fifth
             ``LATE``, acknowledge, active set           ``out_valid`` and ``out_data`` held at 0,   rising ``clk`` edge after ``rst_n`` rises
             (every path disabled, scale 1.0)            APB reads and pending writes served,        (the sixth when the release falls close to
                                                         ``COMMIT`` refused while ``CORE_READY``     an edge), ``CORE_READY`` back within three
                                                         reads 0                                     ``pclk`` cycles after the seventh ``clk``
                                                                                                     edge
``presetn``  bus interface, commit request, ``pclk``     ``pready`` at 0, sample stream, active set  ``pready`` rises at the fifth rising
             side of the synchronizers                   and tick count untouched                    ``pclk`` edge after ``presetn`` rises, and a
                                                                                                     transfer started earlier waits for it
===========  ==========================================  ==========================================  ===========================================

The figure for ``CORE_READY`` holds for an ``rst_n`` pulse of at least four
``pclk`` cycles. After a shorter pulse it reads 1 no later than eleven
``pclk`` cycles after ``rst_n`` asserts. A commit in flight is never carried
across a core reset, and the pending set survives both resets.

The block's constraints bound the wire from ``rst_n`` to one ``clk`` period
and from ``presetn`` to one ``pclk`` period, and they have no removal check,
because each release is synchronized inside the block. In test mode the
reset pins of the core, the APB side and every partition follow the ports
directly (interface specification, section 6.3).

4.2 Tick after reset
--------------------

The four blocks leave reset on their own synchronizers, so one of them may
count its first tick one edge later than another. ``tick`` must therefore be
0 at every rising ``clk`` edge from the rise of ``rst_n`` up to and including
the sixth rising ``clk`` edge after it, counted at the block that sees
``rst_n`` rise last (interface specification, section 6.4). A tick inside
that window can be counted by one block and missed by another, and the blocks
would then apply every later commit one tick apart until the next reset. The
chip's tick source must hold ``tick`` low for that window, with the spread of
the ``rst_n`` release over the four blocks added to it.

5 Timer tick
============

``tick`` is a one-cycle pulse in the ``clk`` domain with an input budget of
3.8 ns. Each block counts ticks in a 16-bit count from its core reset and
applies a commit at the first tick whose number reaches the commit's target
(interface specification, sections 4.1 and 4.2). The four blocks must see the
same ``tick`` pulses, each in the same ``clk`` cycle, and the reset rule of
section 4.2 keeps their counts equal.

6 Register map
==============

The block is an APB slave with zero wait states once out of reset. ``paddr``
is a 12-bit byte address with bits 1 and 0 not decoded, so each block takes a
4 KB window of the chip's APB map. The register map, the fields and the
transfers that are refused with ``pslverr`` are specified in the interface
specification, sections 5.2 to 5.4. The ``ID`` register reads 0x4D54444C.
Software writes the same ``TARGET`` to the four blocks so that one update
lands on one tick in all of them.

7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to them inside the
partitions. The grid of each level is given below (specification, section 9).

=============  ==========================================================  ========================
Level          Grid                                                        Supply pins
=============  ==========================================================  ========================
``tdl_path``   Metal1 followpins, Metal5 straps across the SRAMs,          TopMetal1 straps
               TopMetal1 straps
``moose_tdl``  Metal1 followpins, TopMetal1 straps over the top band,      TopMetal1 and TopMetal2
               TopMetal2 straps over the whole block, joined to the        straps
               partitions' TopMetal1 pins
=============  ==========================================================  ========================

The chip's grid connects to the block's ``VDD`` and ``VSS`` straps on
TopMetal2 and TopMetal1, which the LEF lists as the supply pins. No grid and
no supply pin lies over the monitor keep-out (section 8).

The specification's static IR-drop limit of 2.5% per rail is shared out
between the block's two levels, because their drops add: 1.25% in the top
grid and 1.25% in each partition. Sign-off feeds each supply at a level's
pins on their highest layer, so the top's share is counted from the block's
TopMetal2 pins and each partition's share from its TopMetal1 pins. The chip's
own drop up to the block's pins is not part of the 2.5% and must be budgeted
by the chip. The drops of the hand-off layout are those of its sign-off
runs.

8 Monitor keep-out
==================

The chip's aging and process monitor sits in a 150 um square at the
north-east corner of the block's outline (specification, section 6.1). Inside
the square the block has a placement blockage, a routing blockage on Metal1
to Metal4 and no grid on TopMetal1 or TopMetal2. The sample outputs leave the
east edge below it.

The LEF written by the tool obstructs each layer that the block uses over
the whole area that the layer's shapes span, which includes the square. The
hand-off run cuts the square out of those obstructions on Metal1 to Metal4,
TopMetal1 and TopMetal2, and keeps Metal5 obstructed, because the block's
signals may cross the square on Metal5. The LEF outline
stays a rectangle, so the chip's floorplan must allow the monitor to be
placed inside the block's outline.

9 Pin order
===========

Each level's pins are given by its pin table, ``pins/tdl_path.pins`` and
``pins/moose_tdl.pins``: one row a signal port, with its side of the die,
its layer, its order along that side (west to east, south to north), the
position of its centre along the side and the pin's width and depth, in um.
The floorplan (``flow/floorplan.py``) places every pin from the table and
stops on a port that the table leaves out, a row that names no port, or an
order that does not follow the positions. The partition's pins lie on Metal4
on its north edge, with the sample inputs above the east column; the top's
lie on Metal4 on its north edge (clock and reset at the centre, APB and scan
beside them) and on Metal3 on its west (samples in) and east (samples out)
edges.

``make handoff`` checks the final database's pins against the table with
``scripts/pin_table.py`` and writes the hand-off copy,
``build/handoff/LEVEL/LEVEL.pins``, which says that it is generated and from
what. ``make test-pins`` checks both stitched levels against their tables and
sees the check fail on a table with one pin moved, one left out and one
order changed.

10 Views
========

10.1 Files
----------

The views are built from the routed database of a level by

.. code-block:: text

   make handoff LEVEL=tdl_path
   make handoff LEVEL=moose_tdl

into ``build/handoff/LEVEL/``. The target checks that the routed database,
its GDS, its netlist and the constraints exist, and never starts a stage of
the flow. It fails when the netlist written from the database differs from
the flow's own. The files are listed below for a level named ``LEVEL``.

===========================  ================================================================
File                         Content
===========================  ================================================================
``LEVEL.gds``                layout with fill, with the partitions and SRAMs in it
``LEVEL.lef``                abstract: outline, pins with their antenna figures, obstructions by layer
``LEVEL.v``                  gate-level netlist
``LEVEL_pg.v``               gate-level netlist with supply pins
``LEVEL_CORNER.lib``         timing model of the mode ``func`` at one corner
``LEVEL_CORNER.spef``        parasitics of the level's own nets at one corner
``LEVEL.func.sdc``           constraints of the mode ``func``, as signed off
``LEVEL.shift.sdc``          constraints of the mode ``shift``, as signed off
``LEVEL.pins``               pin order, from the level's pin table
``LEVEL_trunks.rpt``         clock trunk report: every trunk net of every clock port's tree
                             (``clk``, and ``pclk`` at the top) with its rule, routed layers
                             and verdict; the target stops on any exception
``manifest.csv``             every file with its view, corner, mode, SHA-256 and the commit
                             it was built from (marked ``-dirty`` when the tree had changes)
===========================  ================================================================

The netlist of ``moose_tdl`` instantiates ``tdl_path`` as a module of its
own, whose netlist is the one of the partition's views. The constraints read
the sign-off command's SDC helper for the reference to the mean clock
arrival (section 2.1).

10.2 Corners
------------

Each corner is written in an OpenROAD session of its own with only that
corner's views loaded, because a session with several corners gives every
model the slow corner's delays. The corners are given below.

=========================  ===========================================  =======  ===========
Corner                     Cell and SRAM views                          RC       Capacitance
=========================  ===========================================  =======  ===========
``slow_1p08V_125C_aged``   kit slow views, delay and transition tables  max      x 1.12
                           scaled by 1.08 (grade)
``typ_1p20V_25C``          kit typical views                            typical  x 1.0
``fast_1p32V_m40C``        kit fast cells, SRAM at -55 C                min      x 0.88
                           (section 10.4)
=========================  ===========================================  =======  ===========

Parasitics are extracted as sign-off extracts them, with the kit's rules
(``IHP_rcx_patterns.rules``, of which the flow's ``rcx_patterns.rules`` is an
exact copy), the cut resistances of the technology LEF and the corner's
capacitance scale. Setup is closed at the slow corner and hold
at the fast corner.

10.3 Timing models
------------------

The models are written by ``write_timing_model`` from the constraints of the
mode ``func`` without ``set_driving_cell`` and without ``set_timing_derate``,
because the chip applies its own drivers and derates. Recovery, removal and
clock-gating checks are enabled, and the recovery and removal margins of the
reset pin are part of its setup and hold values. A model holds:

* at each input, one setup and one hold value against the clock's rising edge
  for each input transition,
* at each output, a clock-to-output table over the load, with the pin's own
  internal load as its capacitance,
* at each clock pin, the insertion delay as ``min_clock_tree_path`` and
  ``max_clock_tree_path``.

An output keeps one clock-to-output value, the late one, which the chip's
timer also uses for hold. The abstract check reports how far the early
arrival of the layout lies below it. The models are written in the mode
``func`` only. They include the scan ports, whose paths to the first and from
the last flip-flop of each chain are the same in the mode ``shift``, so the
chip can time the scan ports of that mode with them at its 40 ns period.

10.4 SRAM view at the fast corner
---------------------------------

The kit has no view of the SRAM at -40 C. Its view ``fast_1p32V_m55C`` stands
in for the corner ``fast_1p32V_m40C`` at both levels, in sign-off and in the
hand-off models (README). Every fast-corner figure of a path through an SRAM
therefore rests on the SRAM at -55 C.

10.5 Antenna figures
--------------------

Every signal pin of both hand-off LEFs carries the antenna figures of the
level's own net behind it, in LEF 5.8 syntax. The partition's routed view
``build/flow/tdl_path/9_views/tdl_path.lef``, which the top reads as its
block view, carries the same figures. They are counted on the routed
database by ``scripts/lef_antenna.py`` when the views are written, and are
given in um2 to four decimals. The statements are listed below.

===========================  ========================  ==========================================================
Statement                    Pins                      Value
===========================  ========================  ==========================================================
``ANTENNAGATEAREA``          inputs                    gate area of every cell input on the net, under
                                                       ``ANTENNAMODEL OXIDE1``
``ANTENNADIFFAREA``          outputs, and inputs with  diffusion of the drivers and diode cells on the net that
                             a diode cell inside       join the pin through the pin's layer or those below it
``ANTENNAPARTIALMETALAREA``  every pin                 metal of the whole net on each routing layer
``ANTENNAPARTIALCUTAREA``    every pin                 via cuts of the whole net on each cut layer
===========================  ========================  ==========================================================

The gate and diffusion areas are those of the kit's cell LEFs, as the
routed database holds them. At the top, a net that reached a partition pin
would take that pin's figures from the partition LEF, and the script stops
if the top's database holds other figures for the partition than that LEF.
The gate and diffusion statements name the pin's own layer. The metal of a
layer is the area covered by the routed wires at their rule's width, the
via landings, the router's patches, the pin and the pins of the cells on the
net, with overlaps counted once. No ``ANTENNAMAXAREACAR`` is written.

The partial areas are those of the whole net on each layer, not only the
part that joins the pin up to that layer, so they are an upper bound. The
chip's router must therefore assume that the stated metal of every layer is
joined to the pin from the pin's own layer up, and add it to its own wire on
that layer when it counts the ratio of every gate on the net. Every gate of
the net is counted, even one that joins the pin only above the pin's layer.
Diffusion that joins the pin only above the pin's layer is left out, so the
stated diffusion can be credited from the pin's layer up. On the partition
this leaves out the 4.0308 um2 of the diode and buffer cells on ``clk``,
which join its Metal4 pin through Metal5. Every partition output is driven
by a ``sg13g2_buf_4`` whose diffusion joins the pin through Metal4 or below.

The figures of a few partition pins are given below (run g09's layout, in
um2). The own ratio is the metal of all layers over the gate area, which is
the cumulative ratio that the partition's own metal gives its gate at most.
A gate outside the block on the same net can take more of that metal, where
the metal reaches it before it reaches the gate behind the pin (record a03),
so the chip must count the stated metal against its own gates as well.

=================  ======  ======  ======  ========  =======  ======  =========
Pin                Gate    Diff.   Metal2  Metal3    Metal4   Metal5  Own ratio
=================  ======  ======  ======  ========  =======  ======  =========
``cfg_delay[10]``  0.3146  none    0.1459  0.1459    11.6130  none    38.4
``cfg_enable``     0.3146  none    3.3167  41.1109   0.2130   none    142.5
``in_valid``       0.3146  none    3.4879  126.7487  1.0088   2.9380  427.1
``scan_en``        0.3146  2.0154  1.3869  134.9687  71.8390  none    665.5
``out_valid``      none    1.4136  0.9849  1.2129    2.2290   none    none
``out_data[82]``   none    1.4136  1.2369  9.5529    10.5450  none    none
=================  ======  ======  ======  ========  =======  ======  =========

11 Accuracy of the timing models
================================

``make abstract-check`` compares the partition's LEF and timing models in
``build/handoff/tdl_path/`` with the routed partition. It checks the LEF's
outline, pin names, directions, layers and rectangles against the database,
and that every routing layer with a shape in the layout is obstructed. It
recounts the antenna figures of section 10.5 on the database and requires
every statement of the LEF to match one of them within 0.0001 um2, one unit
of the LEF's last decimal, with none left over on either side. The recount
uses the script that wrote the figures, so it finds a LEF that is damaged,
stale or written for another layout, not an error in the way they are
counted. The check then times the layout on its SPEF and the model in a
one-cell netlist, each with the constraints the model was written from, the
port delays set to 0 and no uncertainty, and compares at every pin and
transition:

* the clock-to-output time at the 20 fF load of the constraints,
* the setup and hold values at the inputs,
* the minimum and maximum clock insertion delay over all register and SRAM
  clock pins.

The check prints a PASS or FAIL line for each item and exits non-zero on any
FAIL or on a missing input. The check covers the partition. The views of
``moose_tdl`` are written the same way and are not compared by it.

``make test-abstract-check`` first requires the
clean views to pass at the slow corner and then requires a FAIL on each of
five damaged copies: one clock-to-output arc, one setup value and the maximum
insertion delay scaled by 1.5, one LEF pin moved by one Metal4 pitch, and the
gate area of ``in_valid`` raised by 0.001 um2.

11.1 Tolerance
--------------

The setup, hold and insertion values of a model are single numbers that the
same timer computes on the same SPEF with the same ideal edges as the check's
layout session. They can differ only by rounding, to five decimals of a
nanosecond in the Liberty file and in the check's figures, which is 0.01 ps.
Their tolerance is ten times that, 0.1 ps, so that numerical noise between two
sessions of the timer cannot fail a model that agrees.

A clock-to-output table holds the late arrival of the layout at the pin's own
load, plus the driver's change in delay, from its own Liberty table, as the
load grows. The timer looks the table up at the pin's own load plus the
external one. Two effects separate it from the layout:

* linear interpolation between the load points of the table, bounded for each
  table by ``(h^2 / 8) max |f''|``, with h the width of the load segment and f''
  the second divided difference of the table next to it,
* the delay that the external load adds on the wire between the driver and
  the pin, which the table leaves out because it moves only the driver. It is
  measured in the layout as the change of the driver-to-pin delay between no
  external load and 20 fF.

The tolerance of each clock-to-output arc is the sum of its interpolation
bound, its wire term and the 0.1 ps of rounding. The check prints the
worst of each term at each corner.

11.2 Results
------------

The check passed all 18 items, antenna figures among them (2,418 figures
of 300 pins, largest gap 0.00005 um2), on the views of run g19, the layout
of release 1.1 (record g19). The largest gaps of the timing items are
listed below.

=====================  ==================  ==================  =============
Corner                 Clock-to-output     Setup and hold      Insertion
=====================  ==================  ==================  =============
slow_1p08V_125C_aged   1.2 ps of 5.1 ps    0.0 ps of 0.1 ps    0.0 ps
typ_1p20V_25C          1.2 ps of 4.0 ps    0.0 ps of 0.1 ps    0.0 ps
fast_1p32V_m40C        1.3 ps of 3.7 ps    0.0 ps of 0.1 ps    0.0 ps
=====================  ==================  ==================  =============

The insertion delay at the partition's clock pin is 2.537 to 3.135 ns at
slow aged, 1.435 to 1.901 ns at typical and 0.953 to 1.337 ns at fast over
1,468 sinks, with an ideal edge at the pin; with a 400 ps edge at the pin
the layout gives 2.703 to 3.300 ns, 1.577 to 2.015 ns and 1.063 to
1.420 ns. The layout's early clock-to-output time lies up to 62.9 ps
(slow aged), 43.4 ps (typical) and 34.5 ps (fast) below the late one that
the model gives for both, so hold at the chip's inputs fed by the partition
is read optimistically by up to that much.

12 Sign-off status
==================

Commit f3dc0b5 is signed off by run g24, ``make signoff`` in one go from a
clean checkout (record g24): the partition passes sign-off with setup
+0.141 ns and hold +0.022 ns, the top with setup +0.290 ns and hold
+0.073 ns, and the flat checks over both levels pass (setup +0.141 ns,
hold +0.028 ns, clock skew 0.554 ns and insertion 4.731 ns at slow aged).
Its hand-off folders hold a trunk report of every clock tree of the level
(``clk`` and ``pclk`` at the top), none with an exception. The release
bars were not run on its layouts, so it is not a tagged release.

Release 1.1 is the layout of run g19, ``make signoff`` in one go from a
clean checkout of commit 7d00277 (record g19). The partition ``tdl_path``
and the top ``moose_tdl`` pass sign-off (partition setup +0.140 ns, hold
+0.025 ns; top setup +0.261 ns, hold +0.080 ns at their own boundaries,
hold on the kit's fast cell view with its pin capacitance ranges), the
flat timing and clock checks over both levels pass (setup +0.140 ns, hold
+0.025 ns, clock skew 0.639 ns and insertion 4.797 ns at slow aged), the
layer-by-layer antenna count flags no gate on either level's GDS, and the
release bars pass at both levels. A second clean run of the same commit
(run g20, record g20) gave the same figures and byte-identical netlists,
databases, GDS and hand-off views at both levels.

Release 1.0 was the layout of run g09 (commit f84a3dd). Counted layer by
layer on its GDS, two nets in each partition exceeded the kit's antenna
ratio of 200 (a tied SRAM input at 224.5 and a net of the east column at
201.0), which sign-off's antenna check passed, since it leaves out the
SRAM pins' own metal; release 1.1 mends both (section 5.3 of the
specification and the GDS antenna stage). The README lists what is closed
and what is open, with the run that gave each figure.

The LEF views of release 1.0 carried no antenna figures. Release 1.1 writes
them (section 10.5), and the top reads the partition view with them, so the
top's antenna check in sign-off (``check_antennas``) counts the gate area
and the diffusion behind every partition pin. It leaves out the
``ANTENNAPARTIALMETALAREA`` of a macro pin (record a03), so the partition's
own metal behind a pin is not counted at the top. The top therefore places
a diode cell beside each partition input that has less than 0.16 um2 of
diffusion and whose own metal gives its gate a cumulative ratio above 20,
in place of the 1,532 cells that release 1.0 places beside every partition
pin and load (record a03).

The chip must still check:

* its own wire to each pin of the block, against the stated gate area and
  diffusion, with the stated partial metal of each layer added to its own
  on that layer, because a router that reads the figures as OpenROAD does
  leaves the partial metal out,
* the antenna ratios counted layer by layer on the merged GDS, which alone
  sees a net whole across the block's edge (release 1.1's own GDS of each
  level passes this count).
