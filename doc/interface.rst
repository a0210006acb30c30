==================================
Moose-TDL Interface Specification
==================================

1 Design
========

Moose-TDL is seen from outside through four interfaces on the top level,
``moose_tdl``: a sample stream in and out on the core clock ``clk``, a timer
tick on ``clk``, an APB register file on ``pclk``, and the test ports. Software
writes a pending set of path profiles over APB and commits it with a target
tick number. The core copies the pending set into its active set at that tick,
so the four blocks of a chip, which have a common reset and tick, switch on
the same tick. The function that the active set controls is given in the Moose-TDL
Specification (section 4), and the pipeline in its section 3.2.

The partition ``tdl_path`` has its own ports, which are seen by the top and by
the partition's testbench (section 8).

2 Top-level ports
=================

The ports of ``moose_tdl`` are listed below. Every input is sampled on the
rising edge of the clock of its domain.

================  =====  =====  ========  ==========================================================
Port              Dir    Width  Domain    Description
================  =====  =====  ========  ==========================================================
``clk``           in     1      clock     core clock, 8.51 ns
``rst_n``         in     1      async     core reset, active low
``pclk``          in     1      clock     APB clock, 20 ns, asynchronous to ``clk``, 2 to 3.5 ``clk`` periods (section 6.2)
``presetn``       in     1      async     APB reset, active low
``in_valid``      in     1      clk       a vector is present on ``in_data``
``in_data``       in     96     clk       four complex samples, lane format below
``out_valid``     out    1      clk       a vector is present on ``out_data``
``out_data``      out    96     clk       four complex samples, all zero when ``out_valid`` is 0
``tick``          in     1      clk       timer tick, a one-cycle pulse
``paddr``         in     12     pclk      byte address, bits 1:0 ignored
``psel``          in     1      pclk      APB select
``penable``       in     1      pclk      APB enable (access phase)
``pwrite``        in     1      pclk      1 for a write
``pwdata``        in     32     pclk      write data
``prdata``        out    32     pclk      read data
``pready``        out    1      pclk      transfer complete
``pslverr``       out    1      pclk      transfer refused, with no effect
``scan_en``       in     1      test      1 selects shift
``test_mode``     in     1      test      1 opens every clock gate and bypasses the reset synchronizers
``scan_in``       in     20     test      chain 4p + c enters ``u_pathp`` chain c, chains 16 to 19 are the top's
``scan_out``      out    20     test      same numbering as ``scan_in``
================  =====  =====  ========  ==========================================================

Both sample buses carry four lanes in the format below. Lane 0 is the earliest
sample of the vector.

=====================  ===========================================
Bits                   Content
=====================  ===========================================
24k + 11 to 24k        I of lane k, 12-bit two's complement
24k + 23 to 24k + 12   Q of lane k, 12-bit two's complement
=====================  ===========================================

In functional operation ``scan_en`` and ``test_mode`` must be 0. In the RTL,
``scan_out`` bits 16 to 19 are tied low, because the top's own chains are
stitched in the netlist.

3 Sample stream
===============

The stream has no backpressure. A vector is captured on every rising ``clk``
edge at which ``in_valid`` is 1, and the block accepts one vector on every
cycle. The vector leaves exactly 14 cycles later with ``out_valid`` set. A
cycle with ``in_valid`` at 0 is a gap. It gives a cycle with ``out_valid`` and
``out_data`` at 0 at the output, and it advances nothing inside the block, so
a gap delays no sample.

After a core reset every path is disabled, so valid vectors leave as zero
until a commit enables a path.

4 Tick and commit
=================

4.1 Tick count
--------------

The core counts ticks in a 16-bit ``tick_count``. It is 0 after a core reset
and rises by 1 at every rising ``clk`` edge at which ``tick`` is 1 and the core
is out of reset. The tick captured at an edge has the number
``tick_count + 1``. The count wraps from 65,535 to 0. It is read in the
``TICK_COUNT`` register through a Gray-coded synchronizer, so a read returns a
value that the count held shortly before (section 5.3), and successive reads
never step backwards (modulo 65,536).

4.2 Commit
----------

Software writes the pending set (``SCALE`` and the path registers) and then
writes ``COMMIT`` with a target tick number ``TARGET``. The core applies the
commit at the first captured tick whose number N satisfies
(N - ``TARGET``) mod 65,536 < 32,768, once it has seen the request. A target
that has already passed therefore applies at the next tick. At the apply the
core copies the whole pending set into the active set in one cycle, tags the
vector captured on the same edge (or the next valid vector after a gap) as the
apply vector, and clears every parity flag if ``CLEAR_PARITY`` was 1. A commit
applies once.

At every apply the core also records whether the commit was late. ``LATE`` is
set to 1 when N differs from ``TARGET`` and to 0 when N equals ``TARGET``. It
is kept in the ``clk`` domain, cleared by a core reset, and read in
``STATUS`` and ``COMMIT`` through a two-stage synchronizer. ``LATE`` changes at
the apply, on the same edge as the acknowledge. ``BUSY`` reads 0 only after
the acknowledge has crossed to ``pclk``, the fall of the request has crossed
to ``clk`` and the fall of the acknowledge has crossed to ``pclk`` in turn, so
by then ``LATE`` has long been stable. It is therefore valid for a commit once
``BUSY`` reads 0 after it. While ``BUSY`` is 1 a read may show the value of
the previous apply or of this one, and a commit withdrawn by a core reset
leaves it at 0.

The pending set has no reset. Every pending register must be written after
power-up before the first commit, or the active set takes undefined values.

4.3 Handshake
-------------

Commit is a four-phase handshake of levels between the two domains. A
successful ``COMMIT`` write raises the request. The core raises its
acknowledge at the apply, the request falls when the synchronized acknowledge
is seen, and the acknowledge falls when the synchronized request is seen low.
``BUSY`` is 1 from the write until the synchronized acknowledge has fallen.
While ``BUSY`` is 1 the pending set and the target are held stable, because
writes to them are refused (section 5.4). ``BUSY`` reads 0 no later than eight
``pclk`` cycles and four ``clk`` cycles after the apply, and, for a commit
withdrawn by a core reset, no later than eleven ``pclk`` cycles after
``rst_n`` asserts or eight after the ``COMMIT`` write, whichever is later.

A ``COMMIT`` write is seen by the core after its synchronizer. Counting rising
``clk`` edges after the ``pclk`` edge that ends the write, a tick captured at
the first three edges never applies it, a tick at the fourth edge may or may
not, and a tick at the fifth edge or later applies it if the target is
reached.

5 APB register file
===================

5.1 Bus protocol
----------------

The slave follows APB with zero wait states once out of reset. ``prdata`` and
``pslverr`` are registered at the end of the setup phase (``psel`` high,
``penable`` low) and held through the access phase. While ``pready`` is low
they are registered again at the end of each waited cycle, so a transfer that
had to wait returns the values of its last waited cycle. A write takes effect
at the end of the access phase (``psel``, ``penable``, ``pwrite`` and
``pready`` high) unless ``pslverr`` is 1. ``pready`` is 0 while the APB side is
in reset and rises at the fifth rising ``pclk`` edge after ``presetn`` rises.
A transfer that starts before then, or is under way when ``presetn`` asserts,
waits for ``pready``.

5.2 Register map
----------------

The registers are listed below. Unwritten bits read 0, and writes to them are
ignored.

=================  ================  ==============  ============================================
Address            Name              Access          Content
=================  ================  ==============  ============================================
0x000              ``ID``            RO              block identifier
0x004              ``STATUS``        RO              core ready, busy and late apply
0x008              ``COMMIT``        RW              target tick, parity clear, busy, late apply
0x00C              ``TICK_COUNT``    RO              tick count
0x010              ``PARITY``        RO              sticky parity flags
0x014              ``SCALE``         RW, pending     output scale
0x100 + 0x10 p     ``DELAY_p``       RW, pending     integer and fractional delay of path p
0x104 + 0x10 p     ``GAIN_p``        RW, pending     complex gain of path p
0x108 + 0x10 p     ``CONTROL_p``     RW, pending     enable, parity inject and ramp of path p
=================  ================  ==============  ============================================

Every other address is unmapped, including 0x10C + 0x10 p.

5.3 Fields
----------

The fields and their reset values are given below. "presetn" and "rst_n" name
the reset that sets a field, and "none" marks a pending field, which is
undefined after power-up until written and is changed by neither reset.

==============  ======  ================  =============  ============================================
Register        Bits    Field             Reset          Meaning
==============  ======  ================  =============  ============================================
``ID``          31:0    ID                0x4D54444C     constant
``STATUS``      0       CORE_READY        0              the core is out of reset and accepts a commit
                                                         (synchronized from ``clk``)
``STATUS``      1       BUSY              0 (presetn)    a commit is in progress (after an APB reset,
                                                         see section 6.2)
``STATUS``      2       LATE              0 (rst_n)      the last apply came at a tick after ``TARGET``
                                                         (synchronized from ``clk``)
``COMMIT``      15:0    TARGET            none           target tick number
``COMMIT``      16      CLEAR_PARITY      none           clear the parity flags at the apply
``COMMIT``      30      LATE              0 (rst_n)      read only, same as ``STATUS`` bit 2
``COMMIT``      31      BUSY              0 (presetn)    read only, same as ``STATUS`` bit 1
``TICK_COUNT``  15:0    TICK_COUNT        0 (rst_n)      synchronized tick count
``PARITY``      4p + b  PARITY            0 (rst_n)      sticky flag of path p, bank b
                                                         (synchronized from ``clk``)
``SCALE``       11:0    SCALE             none           unsigned, 8 fraction bits (0x100 is 1.0)
``DELAY_p``     10:0    INTEGER           none           integer delay, 0 to 2,039 samples
``DELAY_p``     23:16   FRACTION          none           fractional delay in 1/256 sample
``GAIN_p``      15:0    GAIN_I            none           signed, 14 fraction bits (0x4000 is 1.0)
``GAIN_p``      31:16   GAIN_Q            none           signed, 14 fraction bits
``CONTROL_p``   0       ENABLE            none           path enabled
``CONTROL_p``   1       INJECT            none           invert the written parity
``CONTROL_p``   7:4     RAMP              none           ramp over 2^RAMP valid vectors
==============  ======  ================  =============  ============================================

A read of ``CORE_READY``, ``LATE``, ``TICK_COUNT`` or ``PARITY`` returns a
value that the field held in the three ``pclk`` cycles and one ``clk`` cycle
before the end of the setup phase.

The ``PARITY`` flags live in the ``clk`` domain. They are set by the parity
errors of the paths, cleared by a core reset and by the apply of a commit with
``CLEAR_PARITY``, and not changed by ``presetn``.

5.4 Refused transfers
---------------------

A transfer is refused with ``pslverr`` in the cases below. A refused write has
no effect, and a refused read returns ``prdata`` of 0.

=======================================================  ========================
Transfer                                                 Refused when
=======================================================  ========================
Write to ``DELAY_p``                                     INTEGER is above 2,039
Write to a pending register or ``COMMIT``                ``BUSY`` is 1
Write to ``COMMIT``                                      ``CORE_READY`` is 0
Write to ``ID``, ``STATUS``, ``TICK_COUNT``, ``PARITY``  always
Read or write of an unmapped address                     always
=======================================================  ========================

The conditions are evaluated with the values that ``STATUS`` would return in
the same transfer. A ``COMMIT`` write is therefore refused exactly when a read
of ``STATUS`` in its place would show ``BUSY`` at 1 or ``CORE_READY`` at 0.

5.5 Active set after a core reset
---------------------------------

A core reset sets the active set to the values below for every path.

==============  ===================
Field           Value
==============  ===================
Delay           0
Fraction        0
Gain            0x4000, 0x0000
Ramp            0
Enable          0
Inject          0
Scale           0x100
==============  ===================

6 Resets
========

6.1 Core reset alone
--------------------

``rst_n`` asserts asynchronously through the whole reset chain. While it is
low the core ignores ``in_valid`` and ``tick``, holds ``out_valid`` and
``out_data`` at 0, and clears the data path, the tick count, the parity flags,
``LATE``, the acknowledge and the active set (section 5.5). Vectors in flight
are lost. The APB side keeps running. Reads and writes of the pending set work
as usual.

A commit is never carried across a core reset. ``CORE_READY`` falls as the
reset asserts, and once the APB side sees it at 0 it withdraws the request and
refuses ``COMMIT`` writes. ``BUSY`` then falls. The APB side reports the
withdrawal back to the core through a synchronizer, and the core keeps
``CORE_READY`` at 0 until it has seen both that report and the request idle.
A request that is still up when the core leaves reset is therefore never
applied. This holds for a commit in flight when the reset begins, for a
``COMMIT`` write accepted after the reset began but before the APB side saw
``CORE_READY`` fall, and for an ``rst_n`` pulse of any length, including one
shorter than a ``clk`` cycle.

The first vector accepted after the reset is the one driven before the fifth
rising ``clk`` edge after ``rst_n`` rises, and the first tick is counted at the
same edge. When ``rst_n`` rises too close to the first edge for the reset
synchronizer, both move to the sixth edge. That vector is vector 0, and the
delay lines read as zero until they have been written since the reset.

When ``rst_n`` has been low for at least four ``pclk`` cycles, ``CORE_READY``
reads 1 again no later than three ``pclk`` cycles after the seventh rising
``clk`` edge after ``rst_n`` rises. After a shorter pulse the withdrawal
report may arrive later, and ``CORE_READY`` reads 1 no later than eleven
``pclk`` cycles after ``rst_n`` asserts. When ``presetn`` is low during the
core reset too, ``CORE_READY`` reads 1 no later than the later of these
bounds and the fifth rising ``pclk`` edge after ``presetn`` rises. The
pending set survives the reset, so software can commit it again.

6.2 APB reset alone
-------------------

``presetn`` resets the bus interface, the request and the ``pclk`` side of the
synchronizers. The active set, the sample stream, the tick count, the parity
flags and ``LATE`` are not affected, and the pending set and the stored
``TARGET`` and ``CLEAR_PARITY`` keep their values, because the core may still
be reading them. ``pready`` is 0 until the fifth rising ``pclk`` edge after ``presetn``
rises. The synchronizers have refilled by then, so the first transfer after
the reset already sees the core's ``CORE_READY``, ``LATE``, ``TICK_COUNT``
and ``PARITY``. A transfer started in the first cycle after ``presetn`` rises
waits for ``pready`` and then completes normally. If a commit cancelled by
the reset applies (below), its acknowledge can make ``BUSY`` read 1 in the
first transfer after ``pready`` rises, and a ``COMMIT`` or pending-set write
in that transfer is then refused, which keeps the handshake whole.

A commit whose request is up when ``presetn`` asserts is cancelled in the
core. The request falls with ``presetn``, and the core stops waiting for its
target no later than the fourth rising ``clk`` edge after ``presetn``
asserts, so only a tick at one of those four edges can still apply it. The
apply then copies a complete and stable pending set, because the first write
after the reset completes at the sixth rising ``pclk`` edge after ``presetn``
rises at the earliest, at least five ``pclk`` periods after it asserted.

The commit handshake and both reset sequences rely on a ``pclk`` period of 2
to 3.5 ``clk`` periods (17.0 ns to 29.8 ns with the 8.51 ns ``clk``; the
rated 20 ns lies inside). With a shorter ``pclk`` period the acknowledge of a
cancelled commit that applies can still be high when the APB side leaves
reset, and the first ``COMMIT`` write after the reset is then lost: it
completes without ``pslverr`` but raises no request. With a longer one the
core can leave a second short core reset before the APB side has seen
``CORE_READY`` fall, and a ``COMMIT`` write accepted in that time is applied
although section 6.1 withdraws it.

Either clock may be stopped while its own reset is held low. The other
domain keeps working, and ``COMMIT`` is refused.

6.3 Test mode
-------------

With ``test_mode`` at 1 the reset pins of the core, of the APB side and of each
partition follow the ``rst_n`` and ``presetn`` ports directly, so a value
shifted through the reset registers never resets a chain. Every clock gate is
open, so every pending register, ``TARGET`` and ``CLEAR_PARITY`` load ``pwdata`` at every
``pclk`` edge, whatever ``BUSY`` reads, and a commit applies the pending set
as the last ``pclk`` edge before its load left it.

6.4 Several blocks on one reset
-------------------------------

The four blocks of a chip share ``clk``, ``rst_n`` and ``tick``, and software
gives them the same ``TARGET``. ``tick`` must be 0 at every rising ``clk``
edge from the rise of ``rst_n`` up to and including the sixth rising ``clk``
edge after it, counted at the block that sees ``rst_n`` rise last. Each block
synchronizes the release on its own, so it counts its first tick at the fifth
or the sixth edge (section 6.1). A tick at one of those edges could be counted
by one block and missed by another, and the two would then apply every later
commit one tick apart until the next reset.

7 Where requests meet
=====================

Every case in which two requests meet on one address or resource is listed
below with its outcome. Where the outcome depends on the phase of the two
clocks, the order is free, and a testbench must accept each stated outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Commit against a tick
     - The commit applies at a captured tick whose number reaches the target,
       counting from the fifth ``clk`` edge after the write (section 4.3). A
       tick at the fourth edge may apply it or not, and the order is free.
   * - Commit against its target
     - A tick with number N applies the commit when (N - ``TARGET``) mod
       65,536 < 32,768. A target equal to the next tick number applies at that
       tick, and a target that has just passed applies at the next tick. The
       apply sets ``LATE`` to 1 when N differs from ``TARGET`` and to 0 when
       it is equal, and ``LATE`` is valid once ``BUSY`` reads 0.
   * - Further ticks while ``BUSY``
     - The commit applies once. Later ticks leave the active set unchanged
       until a new commit.
   * - Write to the pending set or ``COMMIT`` while ``BUSY``
     - Refused with ``pslverr`` and no effect. Reads are served as usual.
   * - ``COMMIT`` write in the first cycle in which ``BUSY`` reads 0
     - Accepted and applied normally. One cycle earlier it is refused.
   * - APB access while the core is in reset
     - Reads and pending-set writes are served. A ``COMMIT`` write is refused
       while ``CORE_READY`` reads 0.
   * - Core reset during a commit
     - The commit is withdrawn and never applied. This includes a ``COMMIT``
       write accepted after the reset began but before ``CORE_READY`` fell,
       and an ``rst_n`` pulse shorter than a ``clk`` cycle (section 6.1).
   * - APB reset during a commit
     - A tick captured within the first four ``clk`` edges after ``presetn``
       asserts may apply the commit or not, and the order is free. If it
       applies, it applies once, by the commit's own ``TARGET`` and
       ``CLEAR_PARITY``, with the complete pending set. A later tick never
       applies it. The active set is never loaded in part.
   * - First access after either reset
     - As in sections 6.1 and 6.2.
   * - Two applies before the next valid vector
     - The later set is in effect on the next valid vector, the ramp restarts
       once, and each apply with ``CLEAR_PARITY`` clears the flags at its own
       edge.
   * - Apply on a gap in ``in_valid``
     - The next valid vector is the apply vector for every path and for the
       scale.
   * - Gaps in ``in_valid``
     - Nothing advances on a gap, so the delay, the filter history and the ramp
       count valid vectors only. A gap of any length changes no output value.
   * - Parity error against a clearing apply
     - A flag set on the edge of the apply is kept. Errors of vectors still in
       the pipeline at the apply set their flags afterwards. A vector's parity
       error sets its flag at edge 7 of the count of the Moose-TDL
       Specification, section 3.2.
   * - Parity inject
     - Every word written while ``INJECT`` is in effect fails its check when it
       is read, on both components, even after ``INJECT`` is cleared. Both
       components read as zero and the flag of its bank is set. Words written
       without inject, and rows not written since reset, are never flagged.
   * - Parity on a disabled path
     - Not checked and never flagged.
   * - Out-of-range delay
     - A ``DELAY_p`` write with INTEGER above 2,039 is refused with
       ``pslverr``. Both fields keep their previous values.
   * - First vector after an integer delay change
     - All lanes take the new delay, fraction and gain on the apply vector.
       With the design's ``TAPS`` 1 that vector is exact. With ``TAPS`` 2 or
       3 the older taps of lane 0 (and of lane 1 with ``TAPS`` 3) still hold
       the samples read at the old delay, and the next vector is exact.
   * - Re-enabled path
     - Its output is zero on the apply vector and exact from the next valid
       vector. The ramp step 1 falls on the apply vector.
   * - ``TICK_COUNT`` read during a core reset
     - Within three ``pclk`` cycles of ``rst_n`` asserting, any value may be
       read. Afterwards it reads 0 until ticks are counted again.
   * - ``PARITY`` read while flags change
     - Each flag is synchronized alone, so one read may show some flags of a
       clear or of a set and not yet others.

As an example of the delay change, take ``TAPS`` 2 and a step from delay 11,
fraction 0, to delay 10, fraction 230, at vector m. Lane 0 needs x[4m - 11] as
its older tap, but the history holds w_(m-1)[3] = x[4m - 12], read at the old
delay. Lane 0 of vector m is then (26 x[4m - 10] + 230 x[4m - 12] + 128) >>> 8
before the gain, and lanes 1 to 3 are exact.

8 Partition ports
=================

8.1 Ports
---------

The ports of ``tdl_path`` are listed below. All of them sit on the north edge
and are registered at the pins.

================  =====  =====  ================================================================
Port              Dir    Width  Description
================  =====  =====  ================================================================
``clk``           in     1      core clock
``rst_n``         in     1      reset, asserted asynchronously, released synchronously by the top
``in_valid``      in     1      a vector is present on ``in_data``
``in_data``       in     96     four complex samples, lane format of section 2
``cfg_apply``     in     1      one-cycle apply strobe, aligned with ``in_valid`` and ``in_data``
``cfg_delay``     in     11     integer delay, 0 to 2,039
``cfg_fraction``  in     8      fraction f, delay d + f/256
``cfg_gain_i``    in     16     gain I, signed, 14 fraction bits
``cfg_gain_q``    in     16     gain Q, signed, 14 fraction bits
``cfg_ramp``      in     4      ramp exponent k
``cfg_enable``    in     1      path enabled
``cfg_inject``    in     1      invert the written parity
``out_valid``     out    1      a path result is present on ``out_data``
``out_data``      out    128    lane k in bits 32k + 31 to 32k, I in the low and Q in the high
                                16 bits, signed, all zero when ``out_valid`` is 0
``err_parity``    out    4      one-cycle pulse per bank b, a parity failure in bank b
``scan_en``       in     1      1 selects shift
``test_mode``     in     1      1 opens every clock gate
``scan_in``       in     4      scan chains 0 to 3
``scan_out``      out    4      scan chains 0 to 3, tied low in the RTL
================  =====  =====  ================================================================

The parameter ``TAPS`` (1, 2 or 3) sets the filter length. Its default, 1, is
the design value, and it is never overridden at instantiation. The top's
testbench runs the partitions at each length: at 1 as built, and at 2 and 3
in a copy of the top, made for the test, whose four instances set the
length (``make test-taps``).

8.2 Behaviour at the pins
-------------------------

The ``cfg_`` ports other than ``cfg_apply`` carry the active set. They hold
their value except in the cycle of ``cfg_apply``, in which they already carry
the new set. When ``cfg_apply`` comes with ``in_valid`` at 0, the partition
holds it until the next valid vector, which becomes the apply vector.
``cfg_apply`` must come at least eight cycles after the previous
``cfg_apply``.

A vector presented on ``in_valid`` and ``in_data`` before rising edge E
appears on ``out_valid`` and ``out_data`` after edge E + 9. A parity failure
of that vector pulses ``err_parity`` after edge E + 5. The partition has no
backpressure and accepts a vector on every cycle.

While ``rst_n`` is low, ``in_valid`` is ignored and ``out_valid``,
``out_data`` and ``err_parity`` are 0. The first valid vector captured after
``rst_n`` rises is vector 0. The function and the values after reset are
those of the Moose-TDL Specification (section 4) and section 5.5.
