================================
n03 Top guides and RSZ-2008
================================

The top was placed on four threads on the routed partition views of run o05
(``make LEVEL=moose_tdl PARTITION_STAGE=views place``, and ``congestion`` for
a trial global route), to find why any guide stopped the placement stage in
run n02.

1. Cause
========

With the register-file guide alone, the stop came inside the timing-driven
global placement, while the region was still in place::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0038] Inserted 1766 buffers in 551 nets.
    [CRITICAL RSZ-2008] buffering pin u_reset._16_/Y: wire step options empty

``u_reset._16_`` drives ``core_rst_n``, the core reset of every top register
and of each partition. The rebuffer step keeps a buffering option only if its
fanout is at most the Liberty limit of 8, and fifteen ``u_commit.cfg_*``
reset pins sat at one point, so no option remained. A global placement
stopped at overflow 0.63, where the first timing-driven repair runs, showed
62 ``u_commit`` registers at the region's lower-west corner and 56 at its
lower-east corner: those registers feed the partitions below the band, and
the region pinned them to its edge. By the end of global placement they had
spread out again.

The placer also counts the keep-out's 38 blocked rows (20,202 um2) as fixed
area inside every region, which is why regions sized at 50% failed with
GPL-0301 in run n02. The guides stay sized at 30%.

2. Trials
=========

The trials below each test one cause. The pile-up probes are global
placements stopped at overflow 0.63, with a count of the cells that share one
point.

=====================================  ===============================  ============================================
Guides                                 Cause tested                     Outcome
=====================================  ===============================  ============================================
register file                          reproduce                        RSZ-2008 at ``u_reset._16_/Y``
all four, probe                        which regions pile up            register file 56 and 53 registers at its
                                                                        corners; combiners 9 and 6 logic cells
register file, inclusive, probe        region type                      62 and 56, unchanged
register file, ``u_apb_regs`` only     commit registers alone           53 bank registers at one corner
register file, read mux only           logic facing the APB pins only   GPL-0301 (the keep-out's phantom area)
none                                   baseline                         WNS +0.289 ns, overflow 0
combiner levels (west and east)        members that do not pile up      WNS +0.036 ns, overflow 0, wire +13.5%
=====================================  ===============================  ============================================

3. Result
=========

The units' centres after placement are listed below.

===========================  ======  ==============  ==============  ==============
Unit                         Cells   Guided (um)     Plan (um)       Unguided (um)
===========================  ======  ==============  ==============  ==============
``u_combiner.west_pair``     136     964, 1,625      921, 1,610      1,794, 1,589
``u_combiner.east_pair``     136     2,752, 1,624    2,765, 1,610    2,440, 1,590
``u_apb_regs``               900     1,818, 1,642    1,700, 1,730    1,743, 1,684
``u_commit``                 890     1,774, 1,646    1,700, 1,730    1,687, 1,674
``u_output_scale``           9,584   2,664, 1,724    3,290, 1,690    2,573, 1,718
===========================  ======  ==============  ==============  ==============

The two combiner guides were then taken through the clock tree and global
route of the rebuilt top (on the views of run o06's partition). After the
tree, setup was +0.111 ns. The global router needed 46 extra passes to
clear its overflow round the two regions, and the detours left
``u_path3/out_data[53]`` driving 0.954 pF: setup read -2.339 ns at global
route and -1.630 ns after repair (``u_path3`` to
``u_combiner.east_pair[1][15]``), against +0.155 ns after repair without
guides (run r06). The run was stopped in detailed routing, and the flow
applies no guide. The register file lies by the APB pins unguided; the
first combiner level and the output stage are not at the plan's places.
