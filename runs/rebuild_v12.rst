Rebuild of release 1.2 from its tag
===================================

The tag ``v1.2`` (commit ``2ae2a49``) was cloned into a folder with no
locked limits beside it and an empty build folder, and its ``make signoff``
was run once, in the background on 8 of the machine's cores while release
2.1 was being built. It took 102 minutes 36 seconds and exited 0.

=====================  ===========================================  =============================
level                  sign-off                                     record check
=====================  ===========================================  =============================
lrc_stripe             SIGNOFF PASS, 29 passed                      pass
criffel_lrc            SIGNOFF PASS, 30 passed                      pass
criffel_lrc_eco1       SIGNOFF PASS, 31 passed                      pass
=====================  ===========================================  =============================

The record check compares each figure of the run with the tag's own
``runs/signoff.csv``, so every recorded figure came out as it was released
(setup and hold +0.252 and +0.122 ns in the partition, +1.152 and +0.050 ns
at the top and in the 1.1 ECO). The lock check had nothing to compare in
that folder (the command found no locked set beside the checkout), as the README's procedure
intends; beside the 2.0 locked limits it fails on the partition's outline
ceiling, which 2.0 raised.

The tag's own checks all passed: scan shift through 8 and 40 chains, the
1.1 ECO's MBIST runs on the RTL, its control on the 1.0 RTL, March C- and
the STATUS[10] fault run on the ECO's netlist, flat timing, hold-buffer
share (0.42% and 0.04%), hand-off constraints (24 of 24 within 0.001 ns),
scan definitions read back, 2,601 patterns proved in the event-driven
simulator with both controls failing as they should, and STIL with its
refused controls.

The 1.2 pattern report gives 95.89% in the partition and 96.86% in both
levels, against the 98% goal, as released: the tag lists both under
``signoff/pending`` with their cause (faults that reach only SRAM inputs or
need a known SRAM output), which release 2.0 then closed. So the 1.2
rebuild is signed off with those two items open, exactly as the tag was.
No failure of the rebuild itself was seen. Releases 1.0 and 1.1 were not
rebuilt in this run.
