===================
Mutants and coverage
===================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL, and the bench must catch 26 and 14 of
them. The first draw, on the bench as it first passed, caught 28 of 30 and
15 of 20, with coverage above 90% of lines and branches.

Each survivor was then worked through against the RTL and the ports of
``ste_top``. Two were observable and got new bench cases; five change
nothing that the specification lets a port show, and remain survivors.

====  =============================================  ====================================================
No.   Mutant                                         Outcome
====  =============================================  ====================================================
20    Reset bypass stuck at 0 in test mode           Caught: ``test=reset_iq`` now runs frames with
      (``ste_reset_sync``)                           ``test_mode`` high, and the partition stays in reset
111   Parser forwards a data beat that equals an     Caught: ``test=errors`` sends tile data that looks
      outstanding request word                       like request words; a wrong record follows
1     ``search_read`` stuck at 1 in the sample       Survives. The extra port-B reads land in a staging
      window                                         word that feeds only an idle, clock-gated lane
93    Bit 2 of the search sequence stuck at 0 on a   Survives. It changes only the order of a partition's
      restart in the tile loader                     requests when the kernel prefetch lags, and the
                                                     specification leaves that order free. Argued, not
                                                     simulated with a slow source
95    ``stage_valid_q[3]`` stuck at 1 in the         Survives. ``cov_mantissa_q`` is a function of a
      normalizer                                     register that changes one edge earlier, so it holds
                                                     the same value in every reachable state
99    ``~treq_valid`` inverted in the loader's load  Survives. It differs only while ``treq_ready`` is low
      enable                                         with an entry pending, which two outstanding requests
                                                     already rule out
103   ``lag_valid`` stuck at 1 in the normalizer's   Survives. It only keeps a clock gate open; every
      busy signal                                    register behind it reloads its own value
====  =============================================  ====================================================

After the new cases the draw stands at 29 of 30 and 16 of 20, and coverage
still passes. The run took 11 minutes on 4 cores (``signoff run
signoff/ste_top.toml --only mutants,coverage``).
