=======================
Moose-TDL Design Review
=======================

1 Findings
==========

Before any design work the plan was reviewed against the requirements by
reviewers who had no part in it. Each finding below was shown with a concrete
failing case worked through the plan. Every fix is now part of the Moose-TDL
Specification or the Moose-TDL Interface Specification.

The status column gives the result at commit 3e85eac. The bench runs pass
at both levels under ``signoff run --only bench,mutants``. The scan shift
simulation passes at both levels. The crossing check of a whole sign-off run
has not been run.

Cases R12 to R16 were found later, by working the commit and reset sequences
through the plan edge by edge. Their bench run ``commit_cases`` passes in the
bench check (``signoff run --only design,bench``) on the RTL of the commit
that adds them.

The part ``reset_race`` (R14) and the test-mode reset in the run
``core_reset`` were added later, on the frozen RTL. With them the bench,
coverage and mutants checks (``signoff run --only
design,bench,coverage,mutants``) pass at both levels. Coverage is 100% of
lines and branches at both levels, and the surviving mutants are listed in
section 3. Gate-level simulation was not run again for these parts.

The part ``open_gates`` of ``commit_cases`` was added after them, also on
the frozen RTL, and catches the mutant on the ramp load of ``tdl_commit``
(section 3). The bench, coverage and mutants checks pass with it at both
levels. The run ``commit_cases`` with it also passes on the synthesized
and final top netlists of run g09 from all four starting states of the
gate-level simulation. That was a repeat of the gate-level build of g09
with the new bench, outside a sign-off run.

The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Path 2 streams with gain 0.5 and is committed with enable 0. Its output
       register keeps its last vector, which the combiner adds to every later
       output, and stale vectors come out on re-enable.
     - high
     - The write side never stops and only the read-capture-to-output stages
       are gated. An enable bit travels with the data and forces the output to
       zero while disabled and until the gated stages have refilled.
     - bench run ``reconfig`` (and ``random``)
     - bench passes
   * - R2
     - The scale is rewritten from 0x0FF to 0x100 while streaming. The scale
       multiplier reads the ``pclk`` register directly and can use a mixed
       value such as 0x1FF for one vector, or go metastable.
     - high
     - The scale is part of the pending set and reaches the core only through
       the committed copy at a tick.
     - bench run ``reconfig``, and the clock-domain crossing check of sign-off
       with no static entry for the scale
     - bench passes; crossing check not run
   * - R3
     - ``presetn`` asserts while a commit request is up in the core. The
       pending data clear while the core still copies them at the next tick,
       so the active set takes defaults or a mix.
     - high
     - ``presetn`` resets the bus interface, the handshake and the commit
       fields, never the pending set, which is undefined until written.
     - bench run ``apb_reset``
     - bench passes
   * - R4
     - With ``test_mode`` and ``scan_en`` at 1, a 0 shifted into the last
       reset stage resets a whole partition in mid-shift and corrupts every
       chain.
     - high
     - The test bypass sits after the last reset stage at every reset
       consumer, so the reset pins follow the ports in test mode.
     - scan shift simulation through every chain, with zeros through the reset
       stages
     - scan shift simulation passes at both levels (run record v02)
   * - R5
     - The ``pclk`` side clears commit on the acknowledge, and a second commit
       written two cycles later is cleared by the still-high acknowledge. The
       write got no ``pslverr``, yet it is never applied.
     - medium
     - A full four-phase handshake. Commit reads busy, and writes to it or to
       the pending set are refused with ``pslverr``, until the synchronized
       acknowledge has fallen.
     - bench run ``commit``
     - bench passes
   * - R6
     - The delay steps from 11.0 to 10.9 at vector n. The read address, the
       coefficients and the gain switch on different vectors, and lane 0 of
       the first vector uses a history read at the old delay.
     - medium
     - The apply strobe travels with the data, so all three switch on one
       vector. The first-vector transient of lane 0 is specified exactly and
       reproduced by the model.
     - bench run ``reconfig``
     - bench passes
   * - R7
     - Delay 400 with ``in_valid`` low for one cycle. The echo falls into an
       output slot with ``out_valid`` low, or the delay becomes 396.
     - medium
     - The stream is counted in samples. Rows, history and ramp advance only
       on valid vectors, and valid travels with the data.
     - bench run ``gaps``
     - bench passes
   * - R8
     - Block A is committed, then block B 40 ns later, with a tick between
       them. The two blocks apply one update on ticks T and T + 1.
     - medium
     - Commit carries a target tick number, each block counts ticks from
       reset, and the count is readable through a Gray-coded synchronizer.
     - bench run ``commit``
     - bench passes
   * - R9
     - Without a full-adder cell in the kit, the partition's multipliers,
       flip-flops, adders and crossbar need about 20,700 cells at ``TAPS`` 2,
       above the planned 20,000, and one tie cell per constant SRAM pin adds
       1,064.
     - high
     - The count is taken at the first synthesis and ``TAPS`` is set nearest
       the plan within 1 to 3. If still off, the planned size is corrected.
       Constant macro inputs use common tie cells, and the outline follows
       the measured area at RTL freeze.
     - first-synthesis run record in ``runs/``
     - TAPS set to 1 (run record s01)
   * - R10
     - The gain and filter multipliers and the pin registers need about
       291,000 um2 of the 590,000 um2 north band, 57 to 74% after tree and
       repair, while the crossbar column is about 6% full.
     - medium
     - The filter and its registers move to the column east of the macros,
       and the band's density is watched at placement.
     - placement run record in ``runs/``, with density per region
     - density per region in run records p09 and p10: band 43.9% against a 28.6% average, open
   * - R11
     - TopMetal2 straps over the die and TopMetal1 straps over the band, at
       any pitch under 150 um, put a strap of each inside the monitor
       keep-out.
     - medium
     - A grid blockage covers the keep-out on both top grids, and the east-end
       logic is fed from the straps south and west of it.
     - floorplan check in CI
     - floorplan check passes in CI
   * - R12
     - A commit is written with ``TARGET`` 100 after tick 101 has been counted.
       It applies at tick 102 as specified, but software cannot tell that the
       update landed after the tick it asked for, or that one block of the
       chip took it later than the others.
     - low
     - A read-only ``LATE`` bit (``STATUS`` bit 2, also ``COMMIT`` bit 30) is
       set at every apply whose tick number differs from ``TARGET`` and
       cleared at one where it is equal. It is valid once ``BUSY`` reads 0.
     - bench run ``commit_cases``, part ``late_commit``
     - fixed, ``LATE`` added
   * - R13
     - The reset synchronizer of block A releases on the fifth ``clk`` edge
       after ``rst_n`` rises and that of block B on the sixth, with ``tick``
       at 1 on the fifth edge. A counts that tick and B does not, so every
       later commit with one ``TARGET`` applies one tick apart in the two
       blocks until the next reset.
     - medium
     - Integration rule in the Moose-TDL Interface Specification (section
       6.4): ``tick`` is 0 at every rising ``clk`` edge from the rise of
       ``rst_n`` up to and including the sixth edge after it. The fifth and
       sixth edges follow from the two synchronizer and two pipeline stages
       of the reset.
     - bench run ``commit_cases``, part ``reset_release``
     - rule added
   * - R14
     - ``rst_n`` is pulsed for less than one ``clk`` cycle, and a ``COMMIT``
       write completes before the fall of ``CORE_READY`` has crossed to
       ``pclk``. The core leaves reset, sees the request still idle and arms,
       then takes the request raised by the write and applies it at the next
       tick, although the APB side withdraws it a cycle later.
     - high
     - The APB side reports through a synchronized signal that it has seen
       ``CORE_READY`` low and withdrawn the request. The core arms only when
       it sees this report and an idle request, so ``CORE_READY`` stays 0
       until the withdrawal, however short the reset.
     - bench run ``commit_cases``, part ``reset_commit`` (long and one-cycle
       resets during a commit) and part ``reset_race``. The latter pulses
       ``rst_n`` for 1 ns at twelve release phases against ``clk``, with a
       ``COMMIT`` write that ends on the second ``pclk`` edge after the fall
       and a tick at every ``clk`` edge from the seventh. At six of the
       twelve phases (bench log of run g09) the write ends after the fifth ``clk`` edge, when the
       core has left reset and sampled an idle request, so the race opens
       in zero-delay simulation. With the core arming on an idle request
       alone, the part fails at those phases (the withdrawn
       commit is applied and ``LATE`` is set).
     - fixed, race reproduced in simulation, bench passes
   * - R15
     - ``presetn`` asserts while a commit waits for its target in the core. If
       the pending set could be rewritten before the core drops the request, a
       tick could copy a mix of old and new values into the active set.
     - high
     - None needed. The request falls with ``presetn`` and the core stops
       waiting by the fourth ``clk`` edge (34 ns), while the first write after
       the reset completes at least five ``pclk`` periods (100 ns) after
       ``presetn`` asserts. This holds for the ``pclk`` periods of 2 to 3.5
       ``clk`` periods that the Moose-TDL Interface Specification allows
       (section 6.2).
     - bench run ``commit_cases``, part ``apb_reset_commit``
     - already handled
   * - R16
     - The scale is committed from 0x100 to 0x080 in mid-traffic. The active
       scale changes on the edge that captures the apply vector, twelve cycles
       before that vector reaches the scale product, so the vectors still in
       the pipeline would take the new scale.
     - medium
     - None needed. ``tdl_output_scale`` delays the scale through eleven
       registers and the Booth recoding register, so the product switches on
       the apply vector itself.
     - bench run ``commit_cases``, part ``scale_align``
     - already handled

2 Bench runs
============

The bench's runs are listed below. Each one compares ``out_valid`` and
``out_data`` with the bench's own reference model in every clock cycle, and
``prdata``, ``pready`` and ``pslverr`` on every APB transfer.

=====================  ==================================================================
Run                    Content
=====================  ==================================================================
``workload``           sustained traffic, throughput and latency, activity for power
``reconfig``           disable and re-enable of one path (R1), scale rewritten and
                       committed (R2) and delay stepped across integer boundaries both
                       ways (R6), all in mid-traffic
``commit``             ticks before and at the target, a target just passed (R8), and
                       back-to-back commits, one cycle before and in the first cycle that
                       commit reads idle (R5)
``apb_reset``          ``presetn`` alone at several points of a commit and in mid-traffic,
                       then an access in the first cycle after it ends (R3)
``core_reset``         ``rst_n`` alone in mid-traffic, ``in_valid`` driven through the
                       release, and an access in the first accepted cycle, then an
                       ``rst_n`` pulse between two ``clk`` edges in test mode, where no
                       clock edge falls inside the reset
``gaps``               random gaps in ``in_valid`` (R7)
``limits``             parity inject and clearing, delays 0 and 2,039 with fractions 0
                       and 255, out-of-range delay, unmapped and read-only accesses
``ramp``               full and restarted gain ramps up to 2^15 vectors
``rounding``           products on their rounding boundaries
``random``             random traffic, profiles and commits
``random_reset``       as ``random``, with resets of either domain
``commit_cases``       seven parts, each from its own power-up: ``late_commit`` (targets
                       on time and already passed, ``LATE`` read once ``BUSY`` falls and
                       cleared by a core reset, targets across the count wrap, R12),
                       ``reset_release`` (ticks in the first ``clk`` edges after
                       ``rst_n`` rises at ten release phases, R13), ``reset_commit``
                       (``rst_n`` alone, long and for one ``clk`` cycle, while a commit
                       waits, R14), ``reset_race`` (a ``COMMIT`` write against a 1 ns
                       ``rst_n`` pulse at twelve release phases, R14),
                       ``apb_reset_commit`` (``presetn`` alone while the
                       core holds a commit, then a new profile committed, R15),
                       ``open_gates`` (a waiting commit applied after a ``pclk``
                       edge in test mode has reloaded the pending set from
                       ``pwdata``, section 3) and ``scale_align`` (scale and enable
                       switched on one apply vector in mid-traffic, R16)
=====================  ==================================================================

3 Mutant survivors
==================

The mutants that survived earlier runs of the mutants check are listed below.
At both levels the bench drives the partition through the top, so every
mutant is judged at the ports of ``moose_tdl``. A survivor is equivalent when
no input sequence that the top can apply in functional operation changes an
output. The sign-off proof does not finish on the two equivalent ones
within its time, so they still appear as survivors.

.. list-table::
   :header-rows: 1
   :widths: 22 10 50 18

   * - Mutant
     - Level
     - Test or argument
     - Status
   * - ``sample_valid`` in ``tdl_path`` never reset
     - partition
     - In functional operation the partition's reset lasts at least four
       ``clk`` edges, at which this flop loads the top's input valid, itself
       held at 0 by the same reset. In test mode the reset pins follow
       ``rst_n``, so a pulse between two ``clk`` edges holds no edge at all
       and the flop keeps a 1 from the stream. Run ``core_reset`` now ends
       with such a pulse and checks ``out_valid`` and ``out_data`` from the
       first edge after it.
     - caught by ``core_reset``
   * - ``apply_pending`` in ``tdl_path`` never reset
     - partition
     - Equivalent. While the core is in reset ``cfg_apply`` and ``in_valid``
       are 0, so the flop only keeps an apply that was waiting on a gap.
       After the reset the path is disabled. If the first valid vector comes
       before any commit, it carries a tag that flips the write, filter and
       gain bank selects together and loads nothing, because the filter
       load, the gain load and the ramp step are all qualified by the enable
       bit. If a commit comes first, its ``cfg_apply`` merges with the kept
       one exactly as a second apply on a gap does.
     - survives, equivalent
   * - ``cfg_apply`` stuck at 1 in the bank load of ``profile_gain_i``
     - top (``u_path2``)
     - Equivalent. ``tdl_commit`` loads the active set and raises
       ``cfg_apply`` on one edge, so ``cfg_gain_i`` changes only in the cycle
       of ``cfg_apply`` (Moose-TDL Interface Specification, section 8.2).
       Until the apply vector flips the write bank, every load stores the
       value that the apply stored. After the flip the loads go to the other
       bank, which no tag reads before the next apply has written it, because
       applies are more than eight cycles apart.
     - survives, equivalent
   * - ``load`` inverted in the load of ``cfg_ramp`` in ``tdl_commit``
     - top
     - Not equivalent. ``cfg_ramp`` then follows ``pending_ramp`` in every
       cycle but the load, and the partitions read it only with
       ``cfg_apply``, so they take the ramp that was pending one ``clk`` edge
       before the load edge. In functional operation the pending set is held
       from the ``COMMIT`` write until after the load, because writes are
       refused while ``BUSY`` is 1 and the first write after ``presetn``
       completes after the last edge that can still load (Moose-TDL
       Interface Specification, section 6.2). In test mode every clock gate
       is open (section 6.3), so the pending registers load ``pwdata`` at
       every ``pclk`` edge whatever ``BUSY`` reads, and the apply copies
       the set as it stands at the load edge. Part ``open_gates`` holds a
       commit whose target has passed and raises ``test_mode`` for the one
       ``pclk`` edge that falls between the last two ``clk`` edges before
       its tick, at least 2 ns from either. The word on ``pwdata`` sets RAMP
       to 11 where 0 was written, and ``out_data`` is checked in every
       cycle. The part passes on the RTL, and on a copy with the mutation it
       fails from the apply vector on.
     - caught by ``commit_cases``
