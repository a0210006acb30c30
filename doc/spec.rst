=======================
Moose-TDL Specification
=======================

1 Design
========

Moose-TDL is the four-path tapped-delay convolver of a wideband channel
emulator. The emulator chip carries four of these blocks, one for each link of
a 2x2 MIMO fader. In every clock cycle a vector of four complex samples enters
on a valid-only stream without backpressure. Each of four paths delays the
stream by its own programmed fractional delay and multiplies it by its own
complex gain. The four path results are summed per lane, scaled, rounded and
sent on, one vector per cycle, sustained. At 117.5 MHz this is 470 Msample/s.

The design has two levels. The top, ``moose_tdl``, contains the sample
distribution, the combiner, the output scaling, the APB register file and the
clock and reset structure. It instantiates four copies of the hardened
partition ``tdl_path``, named ``u_path0`` to ``u_path3`` from west to east.
Each partition holds one path and its four SRAM macros. The block is
implemented on IHP SG13G2 and closed on the long-life grade (section 8).

The ports, the registers and every case in which requests meet are specified
in the Moose-TDL Interface Specification. This document gives the function,
the arithmetic and the physical plan.

The names below are fixed for the RTL, the constraints, the flow and the
sign-off configuration.

=====================================  ====================================================
Item                                   Name
=====================================  ====================================================
Levels                                 ``moose_tdl``, ``tdl_path``
Core clock                             ``clk``, 8.51 ns (117.5 MHz)
APB clock                              ``pclk``, 20 ns (50 MHz), asynchronous to ``clk``
Modes                                  ``func``, ``shift``
Resets                                 ``rst_n`` (core), ``presetn`` (APB), active low
Slow corner, aged views                ``slow_1p08V_125C_aged``
Typical and fast corners               ``typ_1p20V_25C``, ``fast_1p32V_m40C``
SRAM wrapper                           ``tdl_sram``, instances ``u_bank0`` to ``u_bank3``
Clock gate wrapper                     ``tdl_clock_gate``
Synchronizer wrapper                   ``tdl_sync``
=====================================  ====================================================

The interpolator length ``TAPS`` is the one parameter that moves the size. It
exists on ``tdl_path`` only and is never overridden at instantiation. Two taps
per lane were planned and one to three are accepted. After the first synthesis
the default is set to the value that comes nearest the planned size, and the
planned size is corrected here where the count is still off. Nothing is padded
or cut.

The first synthesis (run record s01, Booth products with a Kogge-Stone carry,
mapped to the aged slow view, buffers of the mapper left out) gave the counts
below for each accepted length.

======  =======================  =================
TAPS    ``tdl_path`` cells       Against 20,000
======  =======================  =================
1       20,418                   +2%
2       26,762                   +34%
3       33,417                   +67%
======  =======================  =================

``TAPS`` is therefore 1. The filter then passes the sample read at the integer
delay, and the fraction is stored, committed and read back but does not change
the output. The top's own logic came to 14,366 cells, 10% over its plan, so
its planned size is corrected to 14,400. The sizes that stand are listed
below.

===========================  ===============  ========
Level                        Standard cells   Macros
===========================  ===============  ========
``tdl_path`` (each of four)  20,000           4
``moose_tdl`` own logic      14,400           0
Whole block                  94,400           16
===========================  ===============  ========

2 Targets
=========

The targets below are the specification's limits. None is relaxed, and every
timing exception carries a written reason in the constraints.

=================================  ====================================================
Target                             Value
=================================  ====================================================
Core clock                         8.51 ns at ``slow_1p08V_125C_aged``, hold also at
                                   ``fast_1p32V_m40C``
APB clock                          20 ns, asynchronous to the core clock
Scan shift                         40 ns (25 MHz) on both clock ports
Clock uncertainty                  0.25 ns setup, 0.05 ns hold
On-chip variation                  5% derate, extracted parasitics
Input delay                        ``in_valid``, ``in_data`` 3.4 ns, ``tick`` 3.8 ns,
                                   APB inputs 9.0 ns
Output delay                       ``out_valid``, ``out_data`` 4.3 ns, APB outputs 8.0 ns
Clock skew                         0.7 ns, flat over both levels
Insertion delay                    5.1 ns at most
Latency                            fixed, at most 15 cycles (14 by design)
Throughput                         one vector per cycle, sustained
Maximum transition                 0.9 ns on data nets, 0.4 ns on clock nets
Utilization                        52% in the partitions
Channels between partitions        40 um at most
Static IR drop                     2.5% per rail, 1.25% per level
Signal layers                      Metal1 to Metal5 at both levels
=================================  ====================================================

3 Data path
===========

3.1 Units
---------

The stream is counted in samples. The write row, the read rows, the filter
history and the gain ramp advance only on a vector with ``in_valid`` high. The
valid bit travels down the pipeline with its data, so a gap in the input
delays nothing. Every path has the same pipeline and the combiner branches are
balanced, so the four paths arrive together.

The units are listed below in the order of the data flow.

==============================  =========  ==================================================
Unit                            Level      Function
==============================  =========  ==================================================
Write interleaver               partition  Lane j of each vector goes to bank j at the write
                                           row, with a parity bit per component
Delay generator                 partition  Splits the integer delay d = 4q + r into the bank
                                           row q, the bank rotation r and the lane shift
Rotate-and-align crossbar       partition  Rotates by 2, then by 1, to map banks to lanes and
                                           aligns the previous row for the filter history
Fractional-delay FIR            partition  ``TAPS`` taps per lane, coefficients from the
                                           8-bit fraction
Complex gain and ramp           partition  16-bit I and Q gain, ramped linearly over 2^k
                                           valid vectors
Combiner                        top        Sums the four paths per lane in a two-level
                                           balanced adder tree
Output scaling                  top        Multiplies by the scale, rounds and saturates to
                                           12 bits
==============================  =========  ==================================================

The crossbar is a fixed-path, collision-free staged switch. Each stage applies
a rotation, which is a permutation, so no two inputs ever meet on one link.
This is the same property as the orthogonal link selection of the paper that
introduces HBM connection, a custom Clos switching network for FPGA HBM boards
(section IV, Custom Crossbar, part B, Connect).

3.2 Pipeline and latency
------------------------

Register edges are counted from the top input register, which captures
``in_data`` at edge 0. The stages are given below.

======  ================================================================================
Edge    Register
======  ================================================================================
0       Top input register (``in_valid``, ``in_data``, ``tick``), active set and apply
        strobe
1       Partition input register (all partition inputs)
2       Write word with parity and write row, delay generator stage 1
3       SRAM write on port A, read row per bank (delay generator stage 2)
4       SRAM read on port B
5       Read capture at ``B_DOUT``, with no logic between the macro and these flops
6       Parity check, zero replacement, fill zero, crossbar, filter window and history
7       FIR products
8       FIR sum
9       Gain products
10      Gain sum, rounding and enable mask (partition output register)
11      Combiner level 1 (paths 0 and 1, paths 2 and 3)
12      Combiner level 2
13      Scale product
14      Rounding, saturation and top output register
======  ================================================================================

The latency is exactly 14 cycles. A vector driven on ``in_valid`` and
``in_data`` before clock edge E appears on ``out_valid`` and ``out_data``
after edge E + 14, whatever the programmed delays. One cycle of the 15-cycle
limit is held in reserve. With zero delay and fraction, unity gain and unity
scale on a single enabled path, every vector after the apply vector leaves
unchanged 14 cycles after it entered.

4 Arithmetic
============

All arithmetic is bit-exact. Valid vectors are numbered m = 0, 1, 2 and so on
from the end of the last core reset. Lane k of vector m carries sample index
n = 4m + k, and x[n] is the complex input sample, with x[n] = 0 for n < 0.
Only valid vectors are counted. The operator ``>>>`` is an arithmetic shift
right, so ``(v + 2^(s-1)) >>> s`` rounds half up.

4.1 Profile in effect
---------------------

Each path works from the profile in effect for vector m, which holds its delay,
fraction, gain, ramp exponent, enable and parity inject. The output scale is
held in the same set. A new profile takes effect on the apply vector, which is
the first valid vector captured at the top input register on the edge of the
applying tick or later. The apply strobe travels with the data, so the read
delay, the coefficients, the gain target, the enable, the inject and the scale
all switch on that one vector, each in its own stage. The commit and the
values after reset are given in the Moose-TDL Interface Specification
(sections 4 and 5).

4.2 Write word
--------------

Vector m is written at row m mod 512, lane j into bank j. The write side is
never gated and runs whether the path is enabled or not. Each 32-bit word is
laid out as follows.

=======  ===================================================
Bits     Content
=======  ===================================================
11:0     I, two's complement
12       XOR of the I bits, XOR inject
24:13    Q, two's complement
25       XOR of the Q bits, XOR inject
31:26    zero
=======  ===================================================

The inject bit is that of the profile in effect for vector m. It inverts the
stored parity of both components.

4.3 Read window
---------------

With the delay d_m = 4q + r in effect for vector m (r = d_m mod 4), the read
window is w_m[i] = x[4m - d_m + i] for i = 0 to 3. Bank b reads the row of
vector m - q if b <= 3 - r, and that of vector m - q - 1 otherwise (the lane
shift), the row of vector v being v mod 512. Lane i takes bank (i - r) mod 4.

A bank word of a vector index below zero has not been written since reset and
is forced to zero by the fill counter. A component whose parity fails is
replaced by zero and the bank is flagged. Fill-forced words are never flagged.
Parity is checked only on valid vectors of an enabled path.

The integer delay runs from 0 to 2,039. When vector m is read at edge 4, port A
is writing the next valid vector, one row ahead, so port B can reach rows 1 to
511 behind the write row. A bank that takes the lane shift reads q + 2 rows
behind, which gives q <= 509 and d <= 4 x 509 + 3 = 2,039.

4.4 Fractional-delay FIR
------------------------

The filter sees the window extended by the previous one, z_m[i] = w_m[i] for
i = 0 to 3, z_m[-1] = w_p[3] and z_m[-2] = w_p[2], with a component that
failed its parity at zero. Here p is the previous
valid vector that was read while the path was enabled, and the history is
zero after reset. The history is kept as read, so it is exact also across a
change of integer delay. On the first vector after such a change, the older
taps of lane 0 (and of lane 1 with ``TAPS`` 3) hold samples read at the old
delay, because each bank delivers one word a cycle. With ``TAPS`` 1 there is
no older tap, so the first vector after a delay change is exact.

The coefficients follow from the fraction f (0 to 255), for a delay of
d + f/256 samples, as listed below.

======  ============================================================================
TAPS    Coefficients
======  ============================================================================
1       c0 = 256
2       c0 = 256 - f, c1 = f
3       c0 = ((256 - f) x (512 - f)) >> 9, c2 = -((f x (256 - f)) >> 9),
        c1 = 256 - c0 - c2
======  ============================================================================

For each lane k and each component, S_k = sum over t of c_t x z_m[k - t],
computed exactly, and F_k = (S_k + 128) >>> 8. F fits in 14 bits signed. The
coefficients are computed once per profile.

4.5 Complex gain and ramp
-------------------------

The gain g = (gI, gQ) is signed 16-bit with 14 fraction bits (0x4000 is 1.0).
The products are exact:

* P_I = F_I x gI - F_Q x gQ
* P_Q = F_I x gQ + F_Q x gI

Each path output component is (P + 8192) >>> 14, taken to 16 bits. With
12-bit inputs the rounded value never exceeds 10,240 in magnitude, so no
saturation is needed there and none is built.

The gain stage keeps g_cur, the gain used for the last enabled valid vector,
which is (0x4000, 0) after reset. When a profile takes effect on an enabled
valid vector, the ramp starts from s = g_cur with delta = G_new - s per
component (17 bits signed) and the ramp exponent k. The step j is 1 on the
apply vector and rises by 1 on each later enabled valid vector. The gain is
s + ((delta x j) >>> k) while j <= 2^k, and G_new after that. With k = 0 the
new gain applies on the apply vector itself. A new apply restarts the ramp
from g_cur. The gain stage does not change on vectors of a disabled path.

4.6 Enable and refill
---------------------

A disabled path outputs zero. Its write side keeps running, so its delay line
stays current. Only the stages from the read capture (edge 5) to the partition
output (edge 10) are clock-gated, by an enable bit that travels with the data.
The valid and enable bits themselves travel on ungated flops.

The partition output for vector m is the computed value only if the path is
enabled for vector m and was enabled for the previous valid vector (taken as
disabled before the first vector after reset). Otherwise it is zero. The
output of a re-enabled path is therefore zero on its apply vector, while the
gated stages refill, and correct from the next valid vector on. In test mode
every clock gate is open.

4.7 Combiner and scale
----------------------

The combiner adds the four 16-bit path outputs per lane and component, paths
0 and 1 and paths 2 and 3 at level 1 and the two sums at level 2, giving an
18-bit signed sum. The scale is unsigned 12-bit with 8 fraction bits (0x100 is
1.0). Each output component is (Sum x scale + 128) >>> 8, saturated to the
range -2,048 to 2,047. ``out_data`` is all zero whenever ``out_valid`` is 0.

4.8 Widths, rounding and saturation
-----------------------------------

The stages that round or saturate are summarized below.

==============  =========================  =====================  ======================
Stage           Rounding                   Saturation             Result
==============  =========================  =====================  ======================
FIR             (S + 128) >>> 8            none                   14-bit signed
Gain            (P + 8192) >>> 14          none (never reached)   16-bit signed
Combiner        none                       none                   18-bit signed
Scale           (Sum x scale + 128) >>> 8  -2,048 to 2,047        12-bit signed
==============  =========================  =====================  ======================

5 Memories
==========

5.1 Banks
---------

Each partition has four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros of 685.49 by
219.77 um, with bank j holding the samples 4n + j. Port A only writes and
port B only reads. The macros sit behind the wrapper ``tdl_sram``, which ties
both delay inputs (``A_DLY``, ``B_DLY``) to 1, holds every BIST input at 0,
writes bits 31 to 26 as zero and drives the constant inputs from common tie
cells.

5.2 Read path
-------------

The SRAM read binds the clock. The figures below come from the kit's Liberty
model of the macro at light load, scaled by the grade, and are estimates until
the extracted timing of the placed partition is available.

===============================================  ========
Item                                             Delay
===============================================  ========
Clock to ``B_DOUT``, kit slow corner             6.56 ns
Aged (x 1.08)                                    7.08 ns
With the 5% late derate                          7.44 ns
Period less setup uncertainty (8.51 - 0.25)      8.26 ns
Left for the wire and the capture setup          0.82 ns
===============================================  ========

The read capture flops must therefore sit within about 20 um of the ``B_DOUT``
pins, with no logic between. The clock tree may launch the macros up to 0.3 ns
ahead of the capture flops, inside the skew target.

5.3 Antenna protection at the inputs
------------------------------------

Each SRAM input carries metal of its own inside the macro, which the LEF
gives as ``ANTENNAPARTIALMETALAREA`` and which the router's antenna check
leaves out. The kit's limit of 200 applies to the cumulative ratio of metal
to gate area, so this metal is counted as the kit's deck counts it: on each
layer, the pin's own metal over the gate area that the pin reaches up to
that layer, summed over the layers. On some pins the LEF puts Metal2 below
the layer at which the gate is reached. That metal has no gate of its own
on Metal2, and a routed Metal2 wire adds it to the gate of any pin that the
wire joins, so its ratio is taken as unbounded.

An input whose own ratio is above 25 gets a diffusion of its own beside
the pin, which the router is to join to the pin on Metal2 or below. The
inputs group as listed below (figures from the LEF of
``RM_IHPSG13_2P_512x32_c2_bm_bist``).

=================================  ==================  ===========  ==========================================
Inputs                             Own ratio           Driven by    Protection
=================================  ==================  ===========  ==========================================
``A_ADDR``, ``B_ADDR``             43.7 to 84.8,       logic        a diode cell beside each pin, placed
                                   unbounded on                     before global routing
                                   bits 2 and 3
``A_BIST_ADDR``, ``B_BIST_ADDR``   48.9 to 83.7,       tie cell     a tie cell of its own beside each pin,
                                   unbounded on                     placed at placement
                                   bits 2 and 3
``A_DLY``, ``B_DLY``               23.1                tie cell     shared tie cells
Every other input                  3.5 to 20.7         logic or     none beyond the routed check, or shared
                                                       tie cell     tie cells
=================================  ==================  ===========  ==========================================

The limit of 25 lies in the gap of the LEF between 23.1 and 43.7, and it
leaves room for the routed wire. A tie net of run g09 held at most 7.4 um2
of routed Metal2, a ratio of 37 on one input gate of 0.2 um2, so an input
at 23.1 or less stays below 61 even when all of its net's Metal2 lands on
its gate. An address net driven by logic held up to 59.6 um2 of Metal2 and
210 um2 of Metal3, which no margin covers. That is why the address pins
take diodes.

Tie cells are shared by up to eight loads, one per group of loads. On the
BIST address pins this failed: the shared tie joined neighbouring pins on
Metal2 and reached them only through Metal3. In run g09 bits 2, 3 and 7 of
``B_BIST_ADDR`` in bank 0 were joined on Metal2, and the Metal2 of bits 2
and 3 came onto the gate of bit 7, for a ratio of 224.5. Each tied input
over the limit therefore has a tie cell of its own (72 in a partition),
placed in the pin channel beside its pin, and its net holds that pin alone,
so that no other pin's metal can reach its gate. The ECO does not move such
a tie towards its load, whose centre lies on the macro's edge.

Each tie is placed straight across the channel from its pin, with its
output under the pin's Metal2 track, in the nearest row outside the halo
that is free, and is then legalized with the other cells. The router does
not always take the short way. In run a04b, with the ties left to the
legalizer beside their pins, it joined 52 of the 72 ties to their pins on
Metal2 or below and the other 20 only through Metal3, and in probe a04d,
with the ties placed as above, 56 of the 72. The largest Metal2 that such a
pin's gate then saw was 17.5 um2, its own metal included, a ratio of 87.

The rule above covers the SRAM pins only. Every routed level is also
counted layer by layer on its GDS before it is handed on (``9_final``), and
a gate that the count flags gets a diode beside it. A flagged gate on a
clock trunk gets its diode in the same way, and the trunk is then routed
again alone on the clock layers with the other trunks held at their own
size, before the signal nets are routed. In run g14 the partition's count
flagged one such gate (200.4 on a routed-balance buffer's input), and one
round left no gate flagged.

6 Floorplan
===========

6.1 Die and partitions
----------------------

The die is a rectangle about twice as wide as tall. The partitions sit in a row
along the south edge with their pins on the north edge, and the top logic
fills the band above them. Samples enter on the west edge and leave on the
east edge below the keep-out. APB, the tick, the clock, the resets and the
test ports enter on the north edge, with ``clk`` and ``rst_n`` near the
centre.

The outline is the one that the frozen RTL's measured cell area gives at 52%
partition utilization (section 6.4). Its sizes are listed below.

==================================  ====================  =================================================
Item                                Size                  Derivation
==================================  ====================  =================================================
Partition outline                   882 x 1,523 um        section 6.4
Die width                           3,686 um              4 x 882 + 3 x 39.6 + 19.2 + 20.0
Die height                          1,843 um              1,523 + 300 + 20
Partition west edges (x)            19.2, 940.8,          19.2 um margin, then a pitch of 882 + 39.6 =
                                    1,862.4, 2,784 um     921.6 um (1,920 Metal4 tracks), so that every
                                                          partition pin lies on the top's Metal4 tracks
Partition row (y)                   20 to 1,543 um        20 um margin at the south edge
Top band                            1,543 to 1,843 um     1,843 - 1,523 - 20 = 300 um
Monitor keep-out                    150 x 150 um          north-east corner, x 3,536 to 3,686,
                                                          y 1,693 to 1,843
==================================  ====================  =================================================

The keep-out holds the chip's aging and process monitor. It carries a
placement blockage, a routing blockage on Metal1 to Metal4 and no power grid.

6.2 Inside a partition
----------------------

The four macros form a column on the west side. Banks 0 and 1 face each other
across a pin channel, with bank 0 flipped so that its pins face north, and
banks 2 and 3 do likewise. No signal layer crosses a bank upright: the macro
obstructs Metal1 to Metal3, and its own shapes leave no Metal4 track over its
height. The channels therefore open only eastwards, and the column of about
173 um east of the banks is the only upright route between the channels and
the band of about 470 um to the north. The plan below follows from that.

* The read capture and write registers sit in four flop rows beside the pins
  of each bank. The rest of each channel carries only routing, and its middle
  is blocked for placement. The flop rows are closed to global placement too,
  so that no logic of the band lands among them.
* Address and control nets that reach banks in both channels get a buffer at
  the east mouth of each channel, which drives that channel's pins alone.
  Without it, the repair buffers of these nets were placed in a channel and
  their wires crossed the banks.
* The east column is fenced for the crossbar, the filter, the delay generator,
  the write interleaver and the read-side registers of the top module. Its
  cells are padded by three sites during global placement, so that they spread
  over the column's height and leave the column's top, beside bank 3, to the
  through traffic.
* The band holds the gain stage, the profile registers, the input registers
  and the port buffers.

The pin channel is 70 um wide, against 130 um in the first estimate. The
channel holds four flop rows (15 um) beside each bank, 5 um halos and about
30 um in between. About 170 nets leave each channel at its mouth (64 capture,
64 write data, the two addresses and the controls), and 70 um gives about 166
Metal3 and 150 Metal5 tracks. Each 10 um taken from the channels adds 2% to
the band, whose gain multipliers set the partition's density.

The sizes are listed below.

==================================  ============  =================================================
Item                                Size          Derivation
==================================  ============  =================================================
Macro with halo                     695.49 x      685.49 + 2 x 5 by 219.77 + 2 x 5
                                    229.77 um
Macro column height                 1,038 um      4 x 219.77 + 2 x 70 + 10 + 2 x 5, rows of 3.78 um
East column width                   172 um        core edge at 872.4 less the halo edge at 700.1
North band                          470 um        core top at 1,515 less the column top at 1,045
==================================  ============  =================================================

The measured density of each region at placement is recorded in run n01,
measured with ``scripts/region_density.py``. The routed partition is shown
below (run g19, the layout of release 1.1): the four banks in facing pairs
on the west with their channels, the east column, and the band to the
north.

.. image:: img/tdl_path_final.png
   :width: 320

6.3 Utilization
---------------

Utilization in a partition is standard-cell area over the core area less the
macros and their 5 um halos, where halos that overlap count once. Antenna
diodes count as standard cells, and fill does not. The target is 52% on the
routed partition (``make utilization``, from 50% to 54%).

Cells are added between placement and the routed partition by the clock tree,
timing repair, hold buffers and antenna diodes. The first layout held
315,856 um2 of standard cells at placement (run p10) and 348,105 um2 after its
ECO stage (run o02), a growth of 10.2%. The placed partition is therefore held
to 52 / 1.102 = 47.2% by the floorplan check, within the tolerance derived
below.

==========================  ======  ==============================================================
Term                        Points  Derivation
==========================  ======  ==============================================================
Routed band                 1.8     2 points at route divided by 1.102
Placement spread            0.3     315,259 to 319,342 um2 over runs p10 to p12, 1.3% of the area
Growth spread               0.5     9.0% and 10.2% growth in runs o01 and o02
Tolerance                   2.5     between the root sum of squares (1.9) and the sum (2.6)
==========================  ======  ==============================================================

The placed partition passes from 44.7% to 49.7%.

6.4 Outline at 52% utilization
------------------------------

At RTL freeze the routed partition held 348,105 um2 of standard cells
(27,083 instances, antenna diodes included, fill left out), measured by
``scripts/utilization.py`` on the first layout after its ECO stage. That
layout used a first estimate of 1,000 x 1,760 um, where the figure was 32.3%.

The outline that gives 52% with the same cell area is derived below. The
partition keeps an aspect near 1.76, its core margins (9.6 um and 7.56 um)
and its halos, and the die keeps channels of 40 um at most, edges of about
20 um and the 300 um top band, which leaves it twice as wide as tall. Die area is held as a
goal at each level.

==================================  ====================  =================================================
Item                                Size                  Derivation
==================================  ====================  =================================================
Cell area at 52%                    669,433 um2           348,105 / 0.52
Partition outline                   882 x 1,523 um        aspect 1.73, core less macros and halos equal to
                                                          the cell area at 52%
Partition area                      1,343,286 um2         882 x 1,523
Core less macros and halos          666,507 um2           measured on the floorplan
Die width                           3,686 um              4 x 882 + 3 x 40 + 2 x 19
Die height                          1,843 um              1,523 + 300 + 20
Die area                            6,793,298 um2         3,686 x 1,843
==================================  ====================  =================================================

6.5 Top band
------------

The input registers sit at the west pins, and the sample bus runs east along
the band to all four partitions. The first combiner level sits above the
boundaries between paths 0 and 1 and between paths 2 and 3. The second level,
the scaling and the output registers sit at the east end below the keep-out,
where about 500 bits of partition output converge. The register file sits near
the APB pins at the north centre.

The floorplan holds these places with regions, each sized for 50% density
around the centre listed below. The combiner's regions take its pair and
total registers with the logic that feeds them.

==================  =====================  ===========  ==============================================
Region              Centre (x, y)          Width        Members
==================  =====================  ===========  ==============================================
combiner_west       921, 1,610 um          240 um       first-level registers of paths 0 and 1
combiner_east       2,765, 1,610 um        240 um       first-level registers of paths 2 and 3
output_stage        3,400, 1,610 um        420 um       second level, output scale and registers
register_file       1,700, 1,740 um        360 um       APB register file and commit logic
==================  =====================  ===========  ==============================================

7 Clocks and resets
===================

7.1 Clocks
----------

The two clocks are asynchronous. Every crossing between them goes through a
``tdl_sync`` synchronizer or is a qualified crossing of data held stable by a
synchronized handshake. The clocks are defined by mode below.

=======  ===========  ===========  ==========================================
Mode     ``clk``      ``pclk``     Use
=======  ===========  ===========  ==========================================
func     8.51 ns      20 ns        normal operation
shift    40 ns        40 ns        scan shift at 25 MHz on both clock ports
=======  ===========  ===========  ==========================================

7.2 Clock tree
--------------

The core clock enters at the north centre. Its trunk runs along the band and
down to each partition's clock pin, and each partition's own trunk runs down
to its leaf clusters. Every trunk segment, from the root to the last buffer
level above the leaf clusters, is routed on Metal4 and Metal5 at double width
and double spacing, with no exceptions. A leaf cluster holds at most eight
sinks, because the Liberty fanout limit is 8. The top's leaves are balanced
against the partitions' internal insertion delay. The insertion delay must stay
at or below 5.1 ns, and the skew at or below 0.7 ns, over all core registers
and macro clock pins, measured flat across both levels.

A trunk cannot run north or south over a bank: the SRAM obstructs Metal1 to
Metal4, and Metal5 runs east and west. No clock net of the partition has
pins on both sides of a bank. A buffer that the tree builder leaves beyond a
bank from its driver and loads moves back into their gap, and the loads of a
tree net that lie in another gap than its driver move behind a buffer in the
east column, 20 um east of the banks and level with them (run k04). A trunk
into an SRAM pin channel therefore runs along the channel to the column and
through the column, two to four times its pins' bounding box (run k03). The
partition's tree is balanced on globally routed estimates, which see that
detour, after the tree builder's own balance on straight-line estimates. The trunks are
detail-routed first, alone on Metal4 and Metal5, and the other nets around
them. The ECO stage keeps that order. A trunk that the signal route leaves a
marker against, or that takes an antenna diode, loses its wire and is routed
again in a trunk session of its own, around the signal nets as they lie.

The APB clock ``pclk`` has a tree of its own at the top, whose trunks follow
the same rule. The detailed router narrows a trunk to the minimum width near
the pins it connects; at a cell pin on Metal1 that is the via stack, but the
partition clock pin lies on Metal4. At the end of each trunk session of the
top the narrow Metal4 lead of each trunk into a partition clock pin is
therefore replaced by the rule's width along Metal4 from the partition's
edge (``land_partition_pins`` in ``flow/trunk_route.tcl``), where the
partition's abstract keeps its Metal4 obstruction at least the rule's
spacing away. The landing reaches half the rule's width (0.2 um) into the
0.8 um pin. The partition's own trunk comes up to the pin at the rule's
width and covers the pin's inner 0.3 um, so between the two the pin alone,
0.2 um wide, runs for 0.3 um, and the notch beside it keeps Metal4's
0.21 um space and notch rule (M4.b). The
trunk report (``scripts/trunk_report.py``) walks the tree of every clock
port of a level, counts a net into a partition clock pin as a trunk, and
fails on any segment off Metal4 and Metal5 away from its pins or narrower
than double width on them.

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``tdl_clock_gate``. They stop the read side of a disabled path and the
register-file banks between writes.

7.3 Resets
----------

``rst_n`` is synchronized once at the top. The synchronized reset is then
registered through two further stages to every consumer (each partition's
``rst_n`` pin and the top's core logic), so every path leaves reset on the
same edge and the write rows stay aligned. Assertion is asynchronous through
the whole chain. ``presetn`` has its own two-stage synchronizer. What each
reset does at the ports is given in the Moose-TDL Interface Specification
(section 6).

8 Grade and corners
===================

The long-life grade is applied by a set-up script from the installed kit at
build time. It only tightens the views and changes nothing else. The slow
corner's cell and SRAM delay and transition tables are scaled by 1.08 for
end-of-life aging on top of the on-chip variation. The typical and fast views
are unchanged.

Setup is closed at ``slow_1p08V_125C_aged`` with maximum RC, and hold at
``fast_1p32V_m40C`` with minimum RC, both with a 5% derate. Hold is also met
at the slow corner. The maximum transition is 0.9 ns on data nets and 0.4 ns
on clock nets.

9 Power grid
============

The partition grid has Metal1 followpins, TopMetal1 straps connected to them,
and Metal5 straps across the macros to reach their Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``). Its supply pins are on TopMetal1. The top
grid has TopMetal1 straps over the band and TopMetal2 straps over the whole
die, which join the partitions' TopMetal1 pins. Both top grids are blocked
over the monitor keep-out, and the logic at the east end is fed from the
straps south and west of it.

The drops of the two levels add, so the 2.5% static IR-drop limit is divided
into 1.25% in each partition and 1.25% in the top grid.

10 Test
=======

Every flip-flop is a scan flip-flop, including the reset stages. The chains
are listed below. A chain never crosses a clock domain, holds at most 1,000
flip-flops and never ends on the first stage of a synchronizer.

==============  ======  ========================================================
Level           Chains  Notes
==============  ======  ========================================================
``tdl_path``    4       own chains and scan ports in the RTL, one clock domain
``moose_tdl``   4       own logic, split by clock domain (``clk`` and ``pclk``)
Whole block     20      16 from the partitions and 4 from the top
==============  ======  ========================================================

``test_mode`` forces every clock gate open and ``scan_en`` selects shift. The
test bypass of the resets sits after the last reset stage at every consumer
(each partition's ``rst_n`` pin and the top's core and APB resets). In test
mode the reset pins follow the ``rst_n`` and ``presetn`` ports, so no shifted
value can reset a chain.

11 Partition port budgets
=========================

The partition's inputs and outputs are registered at its pins, so the long
wires belong to the top, and the partition budgets are derived from the top's
registers. The figures in this section are estimates. The clock-to-Q time of
about 0.5 ns and the 16-bit adder of about 2 ns are slow-corner values from
the kit, and the wire lengths follow the floorplan.

Both budgets start from the same cycle. The period of 8.51 ns less the
0.25 ns setup uncertainty leaves 8.26 ns from a launching to a capturing
register.

An input of ``tdl_path`` comes from a top register at edge 0, west of or above
the partition, through up to about 3.5 mm of buffered wire. The input budget
is set out below.

===========================================  ==========
Item                                         Delay
===========================================  ==========
Cycle after uncertainty                      8.26 ns
Top register, clock to Q                     0.5 ns
Buffered wire, up to about 3.5 mm            4.5 ns
Input delay at the partition pins (max)      5.0 ns
Left inside the partition                    3.26 ns
===========================================  ==========

The minimum input delay of 0.2 ns is the least that the top guarantees, from
the fast-corner clock-to-Q time of its register and the shortest wire to the
partition pins.

A partition output feeds the top's level-1 combiner adder after up to about
1 mm of wire. The output budget is set out below.

===========================================  ==========
Item                                         Delay
===========================================  ==========
Cycle after uncertainty                      8.26 ns
16-bit adder at the slow corner              2.0 ns
Wire of up to about 1 mm, buffers, setup     3.5 ns
Output delay at the partition pins (max)     5.5 ns
Left inside the partition                    2.76 ns
Partition register, clock to Q               0.5 ns
===========================================  ==========

The minimum output delay is 0.0 ns, because the wire and the adder always add
delay ahead of the top register and cover its hold time. The partition keeps 3.26 ns at its inputs and
2.76 ns at its outputs against a need of a pin-to-register wire, a setup time
or a clock-to-Q time, so both sides can absorb the clock skew between the
levels. These budgets are set in the partition's constraints and are checked
with flat timing across the hierarchy.

11.1 Top port budgets and the setup margin
------------------------------------------

The top's input and output budgets count from the register whose clock
arrival is nearest the mean arrival of the registers that a timing session
sees (integration notes, section 2.1). The top's own sessions see the
partitions as timing views, so they take that pin among the top's registers.
The flat check sees every register, 5,872 of the 7,296 core clock sinks
inside the partitions, and takes a pin whose clock arrives later. Every
budget of a top input or output port therefore starts later in the flat
check than at the top's sign-off, and its setup slack is smaller by the
difference of the two pins' arrivals. The flat check times both pins and
reports the difference on every run (``reference_shift`` in its figures).
The table below gives the two pins at the slow corner, midway between their
early and late arrivals, from the flat check of commit 4de828a rerun on the
layouts of runs g07 and g09.

===  ===========================================  ========  ==================================================  ========  ========
Run  Top's reference pin                          Arrival   Flat check's reference pin                          Arrival   Shift
===  ===========================================  ========  ==================================================  ========  ========
g07  ``u_commit.cfg_ramp[3]$_DFFE_PN0P_/CLK``     3.659 ns  ``u_path2/u_write.write_data[7]$_DFF_P_/CLK``       3.817 ns  0.158 ns
g09  ``u_commit.cfg_gain_q[53]$_DFFE_PN0P_/CLK``  3.782 ns  ``u_path3/u_crossbar.sample_line[79]$_DFF_P_/CLK``  3.868 ns  0.086 ns
===  ===========================================  ========  ==================================================  ========  ========

In run g07 the top repaired setup to no margin, passed its sign-off with
+0.030 ns on the ``tick`` input and failed the flat check with -0.133 ns on
the same paths, 0.163 ns apart, the shift of 0.158 ns and 5 ps more. The top
therefore repairs setup to a margin of 0.2 ns: the larger measured shift,
plus 0.04 ns for the difference between the flow's last timing and
sign-off's. The shift follows the top's tree, which balances the top's
registers against the partitions' insertion delay, so a rebuilt tree can
move it. A run whose shift exceeds the margin is seen in the flat check's
figures.
