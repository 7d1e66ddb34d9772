Stuck-at patterns run 06
========================

Run 06 is the stuck-at pattern set of main after release 3.0, made on the
final netlists of run ``lrc_stripe_09`` (in its four instances) and run
``criffel_lrc_13``. The pattern generator, its test model, the constraints
of ``dft/test_constraints.txt`` and the fault classes are those of run 05.
The figures come from the rest of ``make signoff`` in the clean checkout of
``runs/signoff_11.rst`` (seed 1, 8 threads, 504 s for the generator).

Test model
----------

811,293 primitive nodes and 40 chains: 8 x 707 to 708 flops at the top
and 8 x 705 to 706 in each partition, 28,242 scan cells, 997,026 faults in
713,568 classes. Every clock gate now takes the reset into its enable, so
the reset's fan-out to the gates is part of the model like any other logic.

Coverage
--------

===============  ===========  =======  =======  ======  ======  =====  ======  ======  ==  ==========
level            faults       all      DT       UT      UB      UB-CG  UR      AU      ND  test cov.
===============  ===========  =======  =======  ======  ======  =====  ======  ======  ==  ==========
lrc_stripe       uncollapsed  734,504  679,648  27,084  9,940   252    6,508   11,072  0   98.40%
lrc_stripe       collapsed    529,222  486,646  24,642  6,360   228    4,174   7,172   0   98.55%
criffel_lrc      uncollapsed  234,438  222,408  6,226   4,206   18     1,580   0       0   100.00%
criffel_lrc      collapsed    156,286  146,765  6,074   2,786   16     645     0       0   100.00%
both             uncollapsed  968,942  902,056  33,310  14,146  270    8,088   11,072  0   98.79%
both             collapsed    685,508  633,411  30,716  9,146   244    4,819   7,172   0   98.88%
spare, revision  uncollapsed  28,084   8        14,042  656     0      13,378  0       0   counted apart
===============  ===========  =======  =======  ======  ======  =====  ======  ======  ==  ==========

The goal of 98% uncollapsed is met in all and in each level's own cells.
The partition's coverage is 98.40%, against 98.46% in run 05; its AU faults
(11,072, against 10,616) lie on the SRAMs' own pins, on tie cells, on
logic that reaches only SRAM pins and on the maps' read-data registers.
The what-if of an SRAM bypass would take the partition to 100.00% with 28
more patterns.

Patterns and proof
------------------

=================================  ===========================================
item                               value
=================================  ===========================================
patterns                           2,865 (2,832 in run 05)
test time, shift at 25 MHz         81.25 ms, patterns x (708 + 1) x 40 ns
every pattern, event-driven        PATTERNS PASS, 2,865 patterns, 81,080,284
simulator, final netlists          bits compared, 2,034,858 tester cycles
sampled faults against the         199 of 200 agree; 1 disagrees (below),
simulator                          so ``patterns-xcheck`` fails
control                            a chain cut at the top is refused by the
                                   model; a short pattern set fails the
                                   goal; a flipped bit and a planted fault
                                   fail the pattern run
STIL                               written, read back and parsed; both
                                   controls refused
shift drop at the busiest load     partition 0.277% and 0.265% at a load
                                   rate of 0.517, top 0.808% and 0.908% at
                                   0.515 (1.25 times the power)
capture drop                       partition 0.254%, top 0.917% at worst
=================================  ===========================================

The sampled fault on which the generator and the simulator disagree is
``u_stripe2/_17663_`` (an ``sg13g2_mux2_1`` on a right bank's input
side), pin S stuck at 0. The generator lists it undetected by the 128
patterns of the sample; the simulator sees, in pattern 0, an unknown
value at ``scan_out[24]`` (chain 24, flop 655) where the good machine
gives 1, and counts that as a detection. The fault's effect reaches the
chain only as an unknown, from a path that the SRAM's unknown output in
capture feeds. The check counts an unknown against a known value as a
detection, and the generator does not, so the two disagree on such a
fault by rule. The check stays as it is and fails; neither its rule nor
the generator's classes were changed in this run. The other 199 sampled
faults agree, 165 of them detected.=================================  ===========================================
