=====================================================================
a02 Antenna ratios counted layer by layer, and the nets behind them
=====================================================================

Sign-off's antenna check runs the router's ``check_antennas`` on the
database, where the SRAMs and, at the top, the partitions are LEF
abstracts. This record holds what a stricter reading of the GDS found, why
the database's check did not see it, and the two flow changes that
followed. Every figure names the layout it was read from.

1. The check
============

``make antenna-strict LEVEL=...`` (``scripts/antenna_strict.py``) runs a
run-time copy of the kit's antenna deck on the level's GDS, with the
partitions and SRAMs in it. The kit's deck gives a net credit for a
driver's diffusion even where only a metal above the layer in question
joins that driver to the gate; the copy counts diffusion on a layer only
where the layers up to it join it, and the kit's limit of 200 on the
cumulative ratio (Ant.b) stands. ``make test-antenna-strict`` (in ``make
test``) builds a one-gate layout and sees the check fail with the gate
under 300 um of Metal3, fail again with 1 um2 of diffusion joined only
through a Metal4 bridge (which the kit's own deck passes: 0 items), and
pass with that diffusion joined on Metal1 and with 5 um of Metal3.

2. Run g05's top GDS
====================

The copy ran on g05's top GDS (``moose_tdl``, with g04's partition) in
885 s at 4 threads and flagged four gate shapes, each under the five
categories Ant.b_Metal3 to Ant.b_TopMetal2, all inside the partition cell
and none in the top's own wiring::

    gate in tdl_path at (324.23,173.22), (324.23,174.82): ratio 224.8
    gate in tdl_path at (324.23,694.86), (324.23,696.46): ratio 212.8

The shapes are the two gates of one SRAM input in ``u_bank0`` and in
``u_bank2`` (both mirrored banks). A trace of the partition GDS from the
gate with the layers up to Metal3 connected (KLayout, Python) found a
gate area of 0.201 um2, no diffusion, 0.182 um2 of Metal1, 16.667 um2 of
Metal2 and 25.885 um2 of Metal3 on the net, the Metal3 running from
x = 321.9 to 451.3 um at y = 759.4 um: the wiring of ``B_ADDR[8]``
(``net10906`` in ``u_bank2``, ``net10912`` in ``u_bank0``), which climbs to
Metal4 on its way to its driver. The SRAM's input gate lies 3 um beside its
pin.

3. Why the database's check passed them
=======================================

``check_antennas -verbose -net net10906`` on g04's partition database read
a cumulative ratio of 139.6 at Metal3 (Metal2 10.74, Metal3 128.88) against
200. Its Metal2 is the routed wire alone (about 2.1 um2). The SRAM's LEF
gives the pin ``ANTENNAPARTIALMETALAREA 14.4 LAYER Metal2`` on a gate
area of 0.20085 um2, a ratio of 71.9 that the check leaves out; with it
the net reads 211.5 (``u_bank2``) and 223.6 (``u_bank0``), within 1.3 of
the GDS figures. Over the 1,248 SRAM input pins with a net in g04's
partition, that sum exceeds 200 on these two and reaches 181 on one more
(``u_bank1`` ``B_ADDR[3]``); the high ones are all address pins. By the
LEF, the address pins carry a ratio of 44 to 85 of their own metal, every
other input that logic drives 25 or less (the BIST inputs, up to 181, are
tied).

Change: the partition's global-route stage puts a diode cell beside each
SRAM address pin (``DIODE_MACRO_PINS = A_ADDR* B_ADDR*``, 72 cells); on
g04's clock-tree database they legalized with a largest move of 13.5 um.
Not yet run through routing and the GDS check at the time of writing.

4. The top's antenna net of run g04
===================================

Sign-off failed g04's top on ``path_data[26]`` (ratio 409.5 on Metal3 at
``place5074/A``). Its wire in g04's final database: a 3.25 um Metal4 stub
from ``u_path0``'s output pin on Metal4, then 430 um of Metal3 east to the
port-side buffer ``place5074``, whose input the Metal3 reaches through
Metal2. The four diode cells on the net (one placed before global routing,
three from the ECO's rounds) were each joined to it through a Metal4 jog.
While Metal3 is etched, the gate and the 430 um of Metal3 therefore stand
alone: the partition's driver and the diodes join only with Metal4. A diode
beside the gate helps only if the router joins it below the long run, which
it did not do in three rounds.

Probe e10 (the fresh-route fallback): after the three rounds, a net that
still breaks the rule lost its wire, got a global route of its own with
the layer adjustments set, and was routed again, twice. Rerun on g04's ECO
input (``9_eco_trunks.odb``, pass 1) with that code, the rounds left
``path_data[26]`` as in g04, and both fresh tries left it too. The
fallback was not kept.

Probe e11 (the buffer fallback, commit d219880): the same rerun with the
fallback that the ECO now keeps. After the three rounds left
``path_data[26]``, one ``sg13g2_buf_4`` went beside ``u_path0``'s output
pin (legalized 7.2 um from it) and took over every load of the net; the
signal pass then ended with no marker, and ``check_antennas`` found no
violation. The ECO's own timing of the level was unchanged (setup +0.138 ns
at slow aged, hold +0.040 ns at fast, as in g04's database). Sign-off and
the GDS check were not run on this probe's database.

5. Run g06's partition GDS
==========================

The GDS check on g06's partition (commit 36c0b29, before the address
diodes; sign-off PASS) flagged three nets, six gate shapes, all at
``u_bank2``'s address inputs::

    gate in tdl_path at (338,707.495), (338,709.52): ratio 242.0
    gate in tdl_path at (326.78,699.095), (326.78,701.12): ratio 227.8
    gate in tdl_path at (350.75,694.86), (350.75,696.46): ratio 218.7

So the cause is not one layout's chance: without diodes at the address
pins, two or three address nets of each partition exceed the limit.

6. Runs g07 and after
=====================

Run g07 (commit d219880, with the address diodes): the GDS check passes on
its partition and on its top. Commit 5aa143e adds a diode beside each of
the top's input ports but the clocks (169 cells on g04's top input, largest
legalizing move 22.3 um) for the input net that g06's top had at 202.0.

Run g09 (commit f84a3dd, with both kinds of diodes; record g09): the count
flags two other partition nets, a tied SRAM input at 224.5 (its tie cell
joins the pin's Metal2 only through Metal3) and a net of two gates in the
east column at 201.0; the top's own wiring passes. So diodes at the address
pins and the input ports mend the nets that they were put for, and the
partition can still bring a net over the limit elsewhere, which the router's
check does not see.
