==========================
f04 Flat checks, o09 and r10
==========================

``make flat-timing flat-clock`` was run in the build of run r10, on the
netlists and parasitics that the two sign-off runs wrote: the o09
partition's recorded run (commit ca82215) under the r10 top (recorded run
at commit ea8b173). The flat sessions read the kit's fast cell view with
its pin-capacitance ranges, so their hold is the more pessimistic figure
(run e03). The figures below come from the run made after the top's
recorded sign-off run.

=======================================  ===========  ===========  ===========================================
Check                                    Figure       Limit        Worst path or sinks
=======================================  ===========  ===========  ===========================================
setup, func, slow aged                   +0.061 ns    0            ``u_path3/u_bank3.u_macro`` to
                                                                   ``u_path3/bank_capture[91]`` (SRAM read)
setup, shift, slow aged                  +4.523 ns    0            ``u_apb_regs.target[1]`` to ``u_commit.late``
hold, func and shift, fast               +0.031 ns    0            ``u_path3/u_gain.g_lane[2].product_q[23]``
                                                                   to ``u_path3/sample_data[30]``
clk skew, slow aged                      0.485 ns     0.7 ns       7,296 sinks, 3.747 to 4.232 ns
clk skew, fast                           0.246 ns     0.7 ns       7,296 sinks, 1.453 to 1.700 ns
clk insertion                            4.232 ns     5.1 ns
=======================================  ===========  ===========  ===========================================

Every flat check passes. The hold figure is set inside partition u_path3
(a register-to-register path of the gain stage); the next hold path is
``pwdata[1]`` into ``u_apb_regs.g_bank[0].inject`` at +0.046 ns. The
``rst_n`` recovery path into the partition (``u_reset.core_stage[1]`` to
``u_path0/u_gain.gain_q[14]``) has +2.337 ns. ``pclk`` (367 sinks) spans
1.119 to 1.295 ns at slow and 0.426 to 0.493 ns at fast.
