======================================
k04 Partition clock nets across a bank
======================================

Probes of the partition's clock tree, routed balance and global route, each
run with ``make openroad-script LEVEL=tdl_path THREADS=4`` on run g09's
placed and stitched database (``5_scan.odb``, commit f84a3dd), with the
router's ``softNDR`` and ``congestionIterations`` debug output and, where
named, a congestion report every five extra iterations.

1. Cause
========

Two of five one-go runs of the release 1.0 flow (g08 and a rebuild of
f84a3dd) stopped in the partition's first global route. Each time the router
had first dropped the trunk rule on a clock net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_1_0_g_gate\[5\].u_gate.gated_clk
    [INFO GRT-0102] Start extra iteration 34/100
    [ERROR GRT-0183] Net clknet_4_1_0_g_gate\[5\].u_gate.gated_clk: heap underflow during 3D maze routing.

On g09's own input the global route ran 55 extra iterations before it
dropped the rule on ``clknet_1_0_1_clk_regs`` and 41 after. At iteration 55
the total overflow was 18,591, and 18,400 of it sat on 92 edges of two
trunks with no capacity at all, which the router counts a hundred times
over::

    Vertical net:clknet_1_0_1_clk_regs ('0', '200', '200') ('403.2000', '417.6000')
    Vertical net:clkbuf_sram_u_bank3_u_macro_link ('0', '200', '200') ('324.0000', '972.0000')

Both run straight north and south over a bank. ``clknet_1_0_1_clk_regs`` is
driven at (407.6, 761.8) in the pin channel of banks 2 and 3 and loads two
buffers at (443.6, 281.4) and (370.6, 289.0) in the channel of banks 0 and
1. The head of bank 3's clock link sits in the band at (286.1, 1196.3) and
its tail in the channel below bank 3. A trunk is held to Metal4 and Metal5,
the SRAM obstructs Metal1 to Metal4 and Metal5 runs east and west, so no
edge over a bank has room for a trunk in the north-south direction. The
route exists only through the east column, two or three times longer than
the pins' bounding box, and the router's pattern stage does not try it.
The tree builder places its buffers on the straight line between parent and
children: 25 trunks of g09's tree and one other clock net have pins on both
sides of a bank, and one chain of delay buffers runs from the band into
the lower channel and back to the band (``delaybuf_5_clk`` at (586, 1047),
``delaybuf_6_clk`` at (569, 801), ``delaybuf_3_clk`` at (694, 1047)).

2. Fix
======

After the clock gates get their buffers, two steps of ``flow/cts.tcl``
(procedures in ``flow/clock_tree.tcl``) make every clock net routable along
its own gap between banks and the east column:

* A tree buffer whose driver and loads all lie in one gap, while the buffer
  lies in another, moves to their centre in their gap.
* On each tree net, the loads that lie in another gap than the driver move
  behind a ``sg13g2_buf_8`` placed in the column, 20 um east of the banks,
  level with those loads. The net's driver then reaches the column along its
  own gap, and the bridge reaches the loads along theirs.

The SRAM clock heads go to the same place when the chosen tree net's driver
lies in another gap, and the step runs again after the SRAM clocks are
hung on the tree.

3. Attempts
===========

Each row is one probe from g09's placement through the routed balance
and the global-route stage. The bridge is the buffer in the column.

=================================================  =======  ========  ==================  ===========
Variant                                            Bridges  Balance   Global route        Latest sink
=================================================  =======  ========  ==================  ===========
g09's flow                                         none     GRT-0273  GRT-0273, 96 extra  2.991 ns
Bridge at the far gap, 10 um east of the banks     24       GRT-0273  no GRT-0273, 26     3.540 ns
Bridge at the far gap, 20 um east of the banks     24       clean     no GRT-0273, 33     3.539 ns
Bridge at the driver's gap, column loads included  37       GRT-0273  GRT-0273 twice, 70  not read
Buffers moved back, bridge at the driver's gap     34       GRT-0183  not run             not read
Buffers moved back, bridge at the far gap (kept)   21       clean     no GRT-0273, 36     3.168 ns
=================================================  =======  ========  ==================  ===========

The latest sink is the latest register or SRAM clock pin at slow after the
routed balance, on global-route estimates. A bridge 10 um east of the banks
fell in a gcell that straddles bank 3's corner, with room for seven tracks.
A bridge level with the driver left the far loads to an L-shaped route whose
other bend ran over a bank. Moving the strayed delay buffers back shortened
the latest branch by about 0.5 ns before the balance (3.038 against 3.542
ns).

4. Figures
==========

Kept variant against g09's flow on the same placement:

==============================================  ===========  ===========
Figure                                          g09's flow   Kept
==============================================  ===========  ===========
Clock nets across a bank after the tree         26           0
Routed balance, GRT-0273                        1            0
Sink spread at slow after the balance           0.405 ns     0.345 ns
Sink spread at fast after the balance           0.168 ns     0.195 ns
Latest sink at slow after the balance           2.991 ns     3.168 ns
Global route, extra iterations                  96           36
Global route, GRT-0273                          1            0
Global route, final overflow                    0            0
==============================================  ===========  ===========

5. Not solved
=============

The clock nets still take part in the first extra iterations. With a report
every five iterations on the kept variant, trunks held 33 overflowing edges
at iteration 5 (31 of them ``clknet_3_5_0_g_gate[7].u_gate.gated_clk``, whose
driver in the lower channel reaches its bridge in the band by an L whose
first try ran north over bank 3), 5 at iteration 10 and 1 at iteration 15,
none later. A global route of the same database without the diode and
fanout steps that precede the stage's route dropped the rule once
(``clknet_5_18__leaf_g_gate[7]``) on the variant with bridges only. The
heap underflow of the fifth row came in the balance's incremental route on
a net that carried the rule, with no rule dropped before it, so GRT-0183 is
reached without a dropped rule too. It is a fault of this OpenROAD build
(26Q2), in which the 3D maze route aborts when it finds no legal path for an
edge. These probes ran on g09's netlist; the release runs start from the
sorted synthesis (record s02).
