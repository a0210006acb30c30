==========================================================
a03 Antenna figures in the LEFs, and the partition diodes
==========================================================

The hand-off LEFs and the partition's routed view now carry antenna figures
on every signal pin (``scripts/lef_antenna.py``; integration notes, section
10.5). The top reads the partition's view, so its antenna checks see the
gates and the diffusion behind each partition pin. This record holds the
probe of what the router's check takes from those figures, the probe run
that showed which of the 1,532 diode cells beside partition pins are still
needed, and the run of the rule that followed. Every figure names the
layout it was read from. All runs used 3 threads.

1. Figures of g09's partition
=============================

On g09's routed partition the script wrote 300 signal pins: 163 inputs with
0.3146 um2 of gate each (the port buffer ``sg13g2_buf_4``; ``clk`` has
1.04 um2) and 137 outputs with the 1.4136 um2 of diffusion of their port
buffer, which joins each pin through Metal4 or below. ``scan_en`` carries
the 2.0154 um2 of a diode cell of its own. The 4.0308 um2 of diffusion on
``clk`` joins its Metal4 pin only through Metal5 and is not written::

    lef_antenna: clk: 4.0308 um2 of diffusion joins above Metal4 and is not written
    lef_antenna: figures of 300 pins written into build/flow/tdl_path/9_views/tdl_path.lef
    lef_antenna: tdl_path: 163 inputs, gate area 0.3146 to 1.0400 um2, 1 with diffusion; 137 outputs, diffusion 1.4136 to 1.4136 um2

The partial areas are those of the whole net on each layer. Over the
inputs, the own ratio (all metal over the gate area) runs from 9.4 to 665.5
(``scan_en``), with a median of 26.7. For ``cfg_delay[10]`` the router's
check in the partition reads 36.60 on Metal4 (11.51 um2), against the
11.6130 um2 written, the pin shape being the difference. For ``in_valid``
it reads 9.04 on Metal3 (2.84 um2) while the net holds 126.75 um2 of
Metal3, because most of that Metal3 joins the gate only through Metal4. So
the figures are exact for some pins and far above what a gate sees for
others.

2. What the router's check takes from a macro pin
=================================================

``check_antennas -verbose -net net10583`` on g09's partition (the
``B_ADDR[8]`` input of ``u_bank2``, which has a diode cell), then again
with 1,000 um2 of partial metal on Metal2 added to the SRAM master's pin in
the session, and again with 5 um2 of diffusion added::

    as read               Metal2 cumulative ratio 9.36  required 40308.00
    1,000 um2 on Metal2   Metal2 cumulative ratio 9.36  required 40308.00
    5 um2 of diffusion    Metal2 cumulative ratio 9.36  required 140308.00

The check reads a macro pin's gate area and diffusion and leaves out its
``ANTENNAPARTIALMETALAREA``, as record a02 found for the SRAM pins. At the
top it lists 648 partition inputs as gates (4 x 162, the clock aside) and
credits the diffusion of 552 partition pins.

3. Probe without partition diodes
=================================

The top of g09 was rebuilt from its floorplan on the partition view with
figures. Its clock-tree database placed all 18,223 instances where g09's
did, with the same masters. Global routing then ran from a copy of
``flow/global_route.tcl`` whose own-ratio limit was 10^9, so no diode went
beside any partition pin, and ``make`` took the layout on through routing,
the ECO and the GDS (``OUT=build/probe/nodiode``). Global routing found
122 antenna violations where g09 had 21, and its repair cleared them with
81 jumpers and 64 diodes. The ECO's antenna rounds took 16 nets and then 1,
and ``check_antennas`` found none at the end (section 5 compares the runs).

The GDS count flagged 30 gate shapes. Two nets are those of g09's
partition (224.5 and 201.0, record g09). The other eight are nets into
partition inputs, each at a port buffer inside the partition or at a top
buffer on the same net. The visible ratio below is that of
``check_antennas`` on Metal4, where no diffusion is joined, and the own
ratio is that of the pin's figures.

=========================  ========================  =====  =======  =====
Pin                        Gate over 200             GDS    Visible  Own
=========================  ========================  =====  =======  =====
``u_path3/cfg_ramp[0]``    partition port buffer     288.2  158.2    133.9
``u_path1/in_data[89]``    top buffer ``place6034``  226.6  58.3     151.3
``u_path3/cfg_gain_q[0]``  partition port buffer     219.0  155.3    63.7
``u_path0/in_data[50]``    top buffer ``place6269``  213.2  189.7    47.5
``u_path3/cfg_delay[6]``   partition port buffer     212.2  152.5    59.7
``u_path1/cfg_enable``     partition port buffer     209.7  75.5     142.5
``u_path3/cfg_gain_q[3]``  partition port buffer     207.1  150.1    57.0
``u_path3/cfg_ramp[3]``    partition port buffer     204.5  73.7     130.8
=========================  ========================  =====  =======  =====

On the partition gates the visible and the own ratio add up to the GDS
figure, or lie above it where the own metal joins the gate late
(``cfg_ramp[0]`` 292.1 against 288.2, ``cfg_enable`` 217.9 against 209.7).
The top buffers share their net with the partition pin. Most of the
partition's Metal4 on ``in_data[89]`` reaches its port buffer only through
Metal5 (the partition's own check reads 27.4 of the 147.7 on Metal4), so
while Metal4 is etched that metal hangs on the top buffer alone. No gate
behind a partition output was flagged, and neither was ``scan_en``, whose
diode cell sits inside the partition. Without diffusion, the top's own
wire gave a partition gate up to 175.8 (``u_path3/scan_in[0]``) and a top
gate on such a net up to 190.4, which ``check_antennas`` passes.

4. The rule
===========

So the diodes that are still needed are those at partition inputs whose own
metal is large, and none at the 548 outputs, whose buffer diffusion the
check credits from the pin's layer on. The top's global route now puts a
diode beside a partition input only when its LEF gives it less than 0.16
um2 of diffusion and an own ratio above 20, 10% of the kit's limit of 200.
The eight flagged pins have 47.5 to 151.3. On g09's partition the rule
picks 103 of the 162 signal inputs of each copy, 412 cells in all.

5. Run with the rule
====================

``make LEVEL=moose_tdl PARTITION_STAGE=views THREADS=3 gds`` at commit
fdfaa4e took the same clock-tree database through global routing, the ECO
and the GDS, on g09's partition (its views were held old with ``-o``,
because ``flow/global_route.tcl`` is also a source of the partition's
global-route stage). The three layouts of the top are compared below.

====================================  ========  =========  =========
Item                                  g09       probe      rule
====================================  ========  =========  =========
Diodes beside partition pins          1,532     0          412
Diode cells in the final layout       1,723     268        661
Cells, fill and decap aside           19,991    18,535     18,932
Cell area (um2)                       293,499   285,576    287,796
Violations at global route            21        122        114
Violations after routing              2         3          3
Nets in the ECO's antenna rounds      none      16, 1      10, 1
``check_antennas`` at the end         0         0          0
ECO setup, hold (ns, one corner)      +0.312,   +0.337,    +0.328,
                                      +0.057    +0.054     +0.054
GDS count, shapes over 200            6         30         6
====================================  ========  =========  =========

With the rule, the GDS count flags only the six shapes of g09's two
partition nets, as in g09::

    gate in tdl_path at (328.31,173.22): ratio 224.5, Ant.b_Metal2, ...
    gate in tdl_path at (780.03,296.9): ratio 201.0, Ant.b_Metal4, ...
    FAIL  antenna-strict: 6 gate shapes flagged

Sign-off's antenna check (``signoff run signoff/moose_tdl.toml --only
antenna``) passes the layout with 0 nets. The highest visible ratio on a
partition gate without a diode is 170.0 (``u_path3/scan_in[3]``, own
ratio 10.0). On a top gate that shares a net with such a pin, the visible
ratio plus the pin's metal over that gate's own area comes to 150.0 at
most. The same session with 1,000 um2 more partial metal on Metal4 in the
partition's pin ``in_data[47]`` gave the same ratios (29.14 on the
partition gate, 139.91 on ``place6289/A``), so the check leaves out the
partition's metal at the top too.

The hand-off views of both levels were written from g09's partition and
this top (``make handoff``): 300 partition pins and 322 top pins carry
figures, and the abstract check passed 18 of 18 items and failed each of
its five damaged copies.

6. Not checked
==============

Sign-off was not run on the probe's database, and only its antenna check on
the rule's. Chip routers other than OpenROAD were not tried on the LEF, so
how they read the layer of a gate or diffusion statement is not checked. No
``ANTENNAMAXAREACAR`` is written. The partition was not routed again, so
both runs use g09's partition and its figures. The placement views
(``5_abstract``) carry no figures, and a top built on them keeps a diode
beside every partition pin. The rule's limit was tried on this one layout
of the top.
