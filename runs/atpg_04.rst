Stuck-at patterns run 04
========================

Run 04 is the stuck-at pattern set of the 3.0 base, made on the final
netlists of run ``lrc_stripe_07`` (in its four instances) and run
``criffel_lrc_11``. The pattern generator, its test model, the constraints
of ``dft/test_constraints.txt`` and the fault classes are those of run 03.
The figures come from ``make signoff`` in the clean checkout of commit
``f8b334f`` (seed 1, 8 threads, 107 s for the generator,
``runs/signoff_09.rst``); the working build gave the same patterns file
byte for byte.

Test model
----------

835,430 primitive nodes in 72 levels and 40 chains: 8 x 707 to 708 flops at
the top and 8 x 704 to 705 in each partition, 28,210 scan cells. The one
more than in 2.0 is the flop of ``STATUS.LINE_OVERRUN`` in the register
file, which synthesis made a scan flop like its neighbours, so the flag and
its set and clear logic are in the top's own faults. In 2.1 the same
function stood behind a non-scan spare flop, with 4 of its 124 faults
detected. Faults are stuck-at 0 and 1 on every pin of every cell of both
levels: 1,045,938 faults in 743,243 classes, of which the 28,084 of the
spare modules and revision pairs are counted apart.

Coverage
--------

===============  ===========  =========  =======  ======  ======  =====  ======  ======  ==  =============
level            faults       all        DT       UT      UB      UB-CG  UR      AU      ND  test cov.
===============  ===========  =========  =======  ======  ======  =====  ======  ======  ==  =============
lrc_stripe       uncollapsed  783,352    731,720  26,932  9,076   96     5,056   10,472  0   98.59%
lrc_stripe       collapsed    557,014    515,642  24,382  6,008   76     3,958   6,948   0   98.67%
criffel_lrc      uncollapsed  234,502    223,959  6,003   4,170   0      370     0       0   100.00%
criffel_lrc      collapsed    158,169    149,353  5,861   2,694   0      261     0       0   100.00%
both             uncollapsed  1,017,854  955,679  32,935  13,246  96     5,426   10,472  0   98.92%
both             collapsed    715,183    664,995  30,243  8,702   76     4,219   6,948   0   98.97%
spare, revision  uncollapsed  28,084     8        14,042  656     0      13,378  0       0   counted apart
===============  ===========  =========  =======  ======  ======  =====  ======  ======  ==  =============

The goal of 98% uncollapsed is met in all and in each level's own cells.
The partition's classes equal those of run 03, since its netlist is the
same; every remaining fault that counts is AU in the partition, on the
SRAMs' own pins, on tie cells and on logic that reaches only SRAM pins.

Patterns and proof
------------------

=================================  ===========================================
item                               value
=================================  ===========================================
patterns                           2,752 (2,760 in 2.0, 2,758 in 2.1)
compared bits                      77,278,912 unloaded, 338,496 at the outputs
test time, shift at 25 MHz         78.05 ms, patterns x (708 + 1) x 40 ns;
                                   78.13 ms with the setup, the settle cycle,
                                   the 20 ns capture and the last unload
every pattern, event-driven        PATTERNS PASS, 2,752 patterns, 77,617,408
simulator, final netlists          bits compared, 1,954,628 tester cycles
sampled faults                     200 planted one at a time; 200 agree with
                                   the generator, 0 disagree
controls                           a flipped expected bit and a planted
                                   detected fault fail the simulation; a cut
                                   chain fails the model; a pattern set cut
                                   short fails the goal; a truncated and a
                                   flipped STIL file are refused
STIL                               written from the patterns, read back bit
                                   for bit, and parsed by a second parser
=================================  ===========================================

Activity and drop
-----------------

``make patterns-power``, at 1.25 times the power:

================================  ==================  ==================
figure                            lrc_stripe          criffel_lrc
================================  ==================  ==================
shift rate, mean over all loads   0.4933              0.4914
shift rate, busiest load          0.5152 (u_stripe1,  0.5157 (pattern
                                  pattern 1422)       1239)
capture rate of the flops         0.1591 (busiest     0.0612
                                  instance)
shift drop at the busiest load,   0.185% / 0.168%     0.767% / 0.875%
VDD / VSS (limit 0.4% and 1.6%)
capture power, x1.25              34.31 mW            153.77 mW
capture drop, VDD / VSS           0.177% / 0.153%     0.785% / 0.883%
================================  ==================  ==================

The capture figures hold every clock gate open and do not price the fall
of ``scan_en``. Only single stuck-at faults are modelled; no transition or
path-delay pattern was made.
