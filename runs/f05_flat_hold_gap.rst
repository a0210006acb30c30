=============================================
f05 Flat hold against the top's own hold, g18
=============================================

Record g18 (section 5) left a gap of about 55 ps untraced: the flat check
read -0.008 ns on ``u_path2/u_gain.out_data[1]`` into
``u_combiner.east_pair[0][18]``, and the top's sign-off, which times the
partition through its Liberty view, read +0.047 ns on the same path. This
probe traces it. Everything below was run on the files of run g18 (commit
8495eb2): the sign-off netlists and SPEFs under ``build/signoff/``, the
partition's views of ``9_views``, and ``constraints/moose_tdl.func.sdc``,
in OpenSTA (``sta``) sessions with one corner loaded and clocks propagated,
as sign-off times them. The sessions were written for the probe and are
not kept; their settings are listed here.

1. Two fast views of the standard cells
=======================================

Sign-off's timing scripts (``timing/func/fast_1p32V_m40C/sta.tcl`` of the
g18 sign-off run) read the standard cells at the typical and fast corners
from the views that the installed flow's platform carries
(``/opt/orfs/flow/platforms/ihp-sg13g2/lib``, revision 0.1.3, dated June
2025), since the sign-off configuration names a view of its own only for
the aged slow corner. The flow and the flat check read the kit's views
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4,
dated November 2025). Compared line by line at fast, the two differ in
the header, in cell footprint and ``sdf_cond`` spellings, in table values
in the sixth digit, and in the pin capacitance ranges: revision 0.1.3
gives each ``rise_capacitance_range`` and ``fall_capacitance_range`` as
its nominal value twice, and revision 0.1.4 gives a real range (for
example 2.645 to 3.049 fF, nominal 2.878 fF). OpenSTA takes the low end on
early paths and the high end on late ones, which widens every hold check
between two branches of the tree. Record e03 had found the same effect of
the ranges; the flow's ECO and final reports already read a run-time copy
of the kit's view without them (``use_nominal_fast_view``).

2. The gap, term by term
========================

===========================================================  ============
Session on g18's files, same path                            hold slack
===========================================================  ============
top with partition view, platform cell view (sign-off's)     +0.0472 ns
top with partition view, kit cell view with ranges           +0.0169 ns
flat (both netlists, partition SPEF on each copy), platform  +0.0383 ns
flat, kit cell view with ranges (the flat check's setting)   -0.008 ns
===========================================================  ============

The first line equals sign-off's ``hold.rpt`` (+0.0472 ns). The flat
check's own script, ``scripts/flat_sta.tcl``, run with the platform's view
in ``FLAT_LIBS``, gave +0.038 ns for the ``clk`` group.

* Pin capacitance ranges: 46 ps of the 55 ps (flat, platform against kit
  view). In the flat timing the launch clock reaches the partition's
  register 20 ps earlier with the ranges (1.434 against 1.455 ns), and the
  combiner's capture clock 20 ps later (1.761 against 1.7415 ns).
* Flat timing against the partition's Liberty view: 9 ps (+0.0383 against
  +0.0472 ns, both with the platform's view). The top's pin buffer in
  front of ``u_path2/clk`` takes 0.074 ns in the flat timing, where it
  drives the extracted partition net, and 0.087 ns against the view's
  lumped pin load (13 ps); the partition's inside, from that buffer's
  output to its output port, is 2 ps slower flat, and the combiner's two
  gates 2 ps slower.

The gap is thus traced to the standard-cell view that each check reads,
not to the partition's view or the extraction: the flow's own SPEF of the
final partition gives the same worst hold as sign-off's SPEF (+0.0480 ns
with the platform's view, +0.0255 ns with the kit's), to 0.1 ps.

3. Sign-off with the kit's views
================================

On a scratch copy of g18's checkout, both sign-off configurations were
given ``[[corner]]`` entries for ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
that name the kit's standard-cell views, and ``signoff run ... --only
timing -j 2`` was run at each level on g18's layouts (not committed, not a
recorded run). Both levels pass every timing item:

=============  ===============  ============================  =================
Level          setup (slow)     hold, kit's views (ranges)    hold, g18 sign-off
=============  ===============  ============================  =================
``tdl_path``   +0.14031 ns      +0.025485 ns                  +0.047994 ns
``moose_tdl``  +0.32249 ns      +0.016871 ns                  +0.047186 ns
=============  ===============  ============================  =================

So g18's layouts keep positive hold with the kit's views, with 23 and
30 ps less margin than sign-off reads.

4. What follows and what was not done
=====================================

* The top's 0.11 ns ECO hold margin (commit 6d0a9a0) stands: it covers
  the 46 ps of the ranges and the 9 ps of the view, which the top's
  repair session, reading the view without ranges, does not see.
* After this probe, commit 1299734 named the kit's views at typical and
  fast in both sign-off configurations, as in section 3, and run g19 was
  signed off with them. The flow's repairs still read the kit's fast
  view without its ranges; repairing hold on the view with its ranges
  would make the flow, sign-off and the flat check read one view, and
  was not done.
* The typical corner was not compared.
