=====================================
f02 Flat timing and clock, frozen outline
=====================================

``make flat-clock flat-timing CHECKS_TOP_RUN=build/signoff/moose_tdl_timing
CHECKS_OUT=build/flow/checks_r06`` (``scripts/flat_sta.tcl``, one session a
mode and corner) timed both levels flat: the top's netlist and SPEF from the
sign-off run of record r06 (``--only slack,electrical,clocks``, sign-off's
own extraction), each of the four partition instances by the netlist and
SPEF of the partition's sign-off run o05. Commit 3ab98cf.

===================================  ==========  ==========  =========================
Check                                slow aged   fast        Limit
===================================  ==========  ==========  =========================
clk skew over 7,296 sinks            0.553 ns    0.338 ns    0.7 ns (passes)
clk insertion (latest sink)          4.208 ns    1.725 ns    5.1 ns (passes)
setup, func                          +0.135 ns               no negative slack (passes)
setup, shift                         +4.591 ns               passes
hold, func and shift                             +0.047 ns   passes
===================================  ==========  ==========  =========================

* The flat setup figure is set inside ``u_path3``, from
  ``u_gain.ramp_shift[0]`` to ``u_gain.gain_difference[8]``. The reset path
  that the partition alone misses under its 5.0 ns input budget (o05,
  recovery -0.012 ns) has +1.476 ns flat, from ``u_reset.core_stage[1]`` to
  ``u_path0/u_delay.row_offset[6]``.
* The flat hold figure is set from ``u_path2/u_gain.out_data[0]`` to the
  top's ``u_combiner.east_pair[0][17]`` (+0.047 ns); next is
  ``u_apb_regs.u_parity_sync.sync_stage[5]`` to ``u_apb_regs.clear_parity``
  (+0.054 ns).
* pclk (information only): 367 sinks, skew 0.228 ns at slow, 0.092 ns at
  fast.

The partition under the top is that of run o05, which does not pass its own
sign-off, and the top's sign-off run was partial; the figures hold for that
pair of layouts.
