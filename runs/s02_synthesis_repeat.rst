=================================
s02 Synthesis repeats exactly
=================================

Run s02 looks for the reason why two syntheses of one commit gave different
netlists, and mends it in ``flow/synth.tcl`` (commit bb4c7aa). Every
synthesis below is ``make LEVEL=<level> THREADS=3 synth`` with an empty
level folder and Yosys 0.69, one run on the machine at a time. The runs
before the fix are at commit c1b8bd4, whose flow and RTL are those of
f84a3dd (run g09), in two clones at ``/var/cache/moose-tdl/h_synth/a`` and
``/var/cache/moose-tdl/h_synth/b``.

1. Symptom
==========

The syntheses before the fix gave the netlists below. A pair is one run in
each clone, started one after the other.

==========  ====  ==================  ===========  ======================
Level       Runs  Distinct netlists   Cells        Pairs that differed
==========  ====  ==================  ===========  ======================
tdl_path    14    3 (11, 2 and 1)     21,754       3 of 7
moose_tdl   6     6                   15,691       3 of 3
==========  ====  ==================  ===========  ======================

Once the generated net numbers (``_283_`` and the like) are masked, every
netlist of a level holds the same cells and connections, and so does g09's.
The partition's variants differ from the most common one in 112 lines
(nets of the top module's own logic) or 297 lines (nets in ``u_gain``),
and the top's in 588 to 606 lines, all in ``u_output_scale``. For
example::

    sg13g2_buf_4 _332_ (            sg13g2_buf_4 _332_ (
      .A(gain_bank),                  .A(gain_bank),
      .X(_283_)                       .X(_282_)

The 21,754 cells of a rebuild and the 21,750 of g09 are one count. The
statistics of ``1_synth_stat.rpt`` include the four SRAM macros (g09's own
report reads 21,754), and sign-off's ``synth_cells`` leaves them out, as it
leaves out the four partitions of the top (15,691 against 15,687).

2. Cause
========

A copy of the synthesis script that writes the design (``write_rtlil``)
after each step was run three times in each clone. The snapshots agree
through generic synthesis. The first that differs is the one taken after
``splitnets``, ``opt_clean -purge`` and ``rename -wire``. Sorted line by
line, the snapshots of every run are the same through the tie cells, so they
hold the same objects in another order. The order differs among the wires
of ``tdl_path``, ``u_fir`` and ``u_gain``. ``rename -enumerate`` numbers
private wires in module order, so the numbers change wherever the order of
the surviving wires changes.

``splitnets`` keeps the wires to be split in a map ordered by their memory
address and adds the new one-bit wires in that order. To test this, the
generic snapshot (the same in every run) was put through single passes
while the allocator's layout was changed through glibc's tunables
(``GLIBC_TUNABLES``), with the results below.

========================================  ===============  ================
Allocator layout                          ``splitnets``    ``opt_clean``
========================================  ===============  ================
default                                   reference        reference
``tcache_count=0``                        other order      same bytes
``arena_max=1``, ``mmap_threshold=4096``  other order      same bytes
a Liberty file read and removed first     other order      not run
========================================  ===============  ================

After ``sort`` the four ``splitnets`` outputs were byte-identical. The
rest of the flow up to and including ABC, run on the four orders, gave one
mapped design (the same sorted text), so the order does not reach ABC's
result.

The other candidates were ruled out as follows.

- The clone's path. Clones a and b gave the same bytes in 4 of 7 pairs,
  while each clone gave two variants in consecutive runs. The netlist is
  written without attributes and holds no path. The paths reach the log
  only, through the ABC constraint file and the Liberty cache of Yosys
  (``/tmp/yosys-liberty-scl-cache-0/yosys_merged_<hash>.scl``, named from
  the Liberty path).
- ABC's temporary folders. Only the log names them, and ABC's mapped
  output was the same in every run.
- The date. Nothing in the netlist holds it.
- The thread count and address-space randomization (run g03).

3. Fix
======

The design is sorted by name (``sort``) after the second ``splitnets``,
before the tie cells, the buffers and the enumeration. Generated names
(``$abc$75841$new_n211``) come from the counter of Yosys, which was the
same in every run, so the sorted order repeats. The following table
compares the syntheses before and after the fix.

=====================================  ================  ================
Figure                                 c1b8bd4           bb4c7aa
=====================================  ================  ================
tdl_path runs, distinct netlists       14, 3             11, 1
moose_tdl runs, distinct netlists      6, 6              8, 1
tdl_path cells, area (um2)             21,754, 274,192   21,754, 274,192
moose_tdl cells                        15,691            15,691
tdl_path ``1_synth.v`` sha256          3 values          ef847f36...
moose_tdl ``1_synth.v`` sha256         6 values          f12d8015...
=====================================  ================  ================

g09's netlists (tdl_path de06f4fd..., moose_tdl b6e631ab...) match none
of these. The fixed netlists keep g09's cells and connections, and only
the numbers change. The runs after the fix were three pairs in new clones
of bb4c7aa at ``/var/cache/moose-tdl/h_synth/fix1`` and
``/var/cache/moose-tdl/h_synth/deeper/path/for/the/second/fix2`` with
empty build folders (both levels in each), runs in clone a with the
default layout and the two tunables above (three of the partition and two
of the top), and the synthesis of each stage run in section 4. Every run
of a level gave the same bytes.

A ``sort`` after the first ``splitnets`` as well was tried in clone a. ABC
then reads ``u_gain``'s gates in another order and maps 21,722 cells with
21.7 um2 more area, and its delay estimate for ``u_gain`` rises from
65,091 to 67,941 ps. Because ABC's result does not depend on the split
order, only the later sort is kept, and the netlist keeps g09's mapping.

4. Later stages
===============

``make LEVEL=tdl_path THREADS=3 place scan``, then ``cts global-route``,
was run from an empty build folder in fix1 and then in fix2 (1,207 s and
1,036 s). The table gives the sha256 of each stage's output.

========================  ================  ================
File                      fix1              fix2
========================  ================  ================
``1_synth.v``             ef847f369fe9b431  ef847f369fe9b431
``2_floorplan.odb``       c0f83ab70bfd8627  c0f83ab70bfd8627
``3_pdn.odb``             16e210d2af345fa1  16e210d2af345fa1
``4_place.odb``           f7feca9d31f9d621  f7feca9d31f9d621
``5_scan.odb``            def4dc468af7a759  def4dc468af7a759
``5_scan.v``              047b1018a383f0bf  047b1018a383f0bf
``6_cts.odb``             3f66dcefd26aa7a9  3f66dcefd26aa7a9
``6_cts_balanced.odb``    f6dba9059fb2bd31  f6dba9059fb2bd31
``7_global_route.odb``    d67b411cddce2f4d  d67b411cddce2f4d
========================  ================  ================

Every database is byte-identical at the two paths, so none of them holds a
path or a time. The reports of the two runs are equal but for the router's
runtime line. The global route ended with no overflow and, after repair,
setup -0.157 ns and hold +0.052 ns (``7_global_route_repaired_summary.rpt``;
g09 had -0.287 and +0.044 ns there). The numbering differs from g09's, so
the layout is a new one. At placement the design area is 914,813 um2 and
the worst setup slack -0.040 ns, where g09 had 912,614 um2 and -0.016 ns.

5. Not checked
==============

Detailed route, ECO, GDS and sign-off were not run on the new numbering, so
it is not known whether ``make signoff`` passes on it as on g09's. The
top's stages after synthesis were not run. The runs used 3 threads on one
machine and one Yosys build. The reason why the heap layout changes between
runs of the same command was not found (run g03 saw the variants at 1
thread without address-space randomization).
