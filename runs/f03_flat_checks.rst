==========================
f03 Flat checks, o06 and r07
==========================

``make flat-timing flat-clock`` was run in the build of runs o06 and r07, on
the netlists and parasitics that those two sign-off runs wrote (the o06
partition under the r07 top). The flat sessions read the kit's fast cell
view with its pin-capacitance ranges, so their hold is the more pessimistic
figure (run e03).

The results are listed below.

=======================================  ===========  ===========  ===========================================
Check                                    Figure       Limit        Worst path or sinks
=======================================  ===========  ===========  ===========================================
setup, func, slow aged                   -0.857 ns    0            ``tick`` to ``u_commit.cfg_delay[22]``
                                                                   (125 endpoints, the top's miss of run r07)
setup, shift, slow aged                  +4.491 ns    0
hold, func and shift, fast               +0.029 ns    0            ``u_combiner.total[0][20]`` to
                                                                   ``u_combiner.total[1][32]``
clk skew, slow aged                      0.528 ns     0.7 ns       7,296 sinks, 3.788 to 4.315 ns
clk skew, fast                           0.280 ns     0.7 ns       7,296 sinks, 1.464 to 1.744 ns
clk insertion                            4.315 ns     5.1 ns
=======================================  ===========  ===========  ===========================================

Flat setup fails with the top's own miss; everything else passes. The next
hold path is ``pwdata[9]`` into ``u_apb_regs.g_bank[2].delay[9]`` at
+0.047 ns. The o07 partition was not timed flat, since no top was laid out
on it.
