Stuck-at patterns run 05
========================

Run 05 is the stuck-at pattern set of release 3.0, made on the final
netlists of run ``lrc_stripe_08`` (in its four instances) and run
``criffel_lrc_12``. The pattern generator, its test model, the constraints
of ``dft/test_constraints.txt`` and the fault classes are those of run 04.
The figures come from the clean checkout of ``runs/signoff_10.rst`` (seed
1, 8 threads, 241 s for the generator).

Test model
----------

808,984 primitive nodes and 40 chains: 8 x 707 to 708 flops at the top and
8 x 705 to 706 in each partition, 28,242 scan cells, 993,418 faults in
711,078 classes. Every new clock gate is open in shift through its test
enable and follows its functional enable in capture, so the enables' logic
and the gates' own pins are faults like any other; 92 faults at the gates
are UB-CG (blocked by a gate held shut by the model's constraints), against
96 in the base.

Coverage
--------

===============  ===========  =======  =======  ======  ======  =====  =====  ======  ==  ==========
level            faults       all      DT       UT      UB      UB-CG  UR     AU      ND  test cov.
===============  ===========  =======  =======  ======  ======  =====  =====  ======  ==  ==========
lrc_stripe       uncollapsed  734,496  680,260  27,024  9,708   88     6,800  10,616  0   98.46%
lrc_stripe       collapsed    528,410  486,222  24,662  6,240   80     4,190  7,016   0   98.58%
criffel_lrc      uncollapsed  230,838  218,986  6,213   4,127   4      1,508  0       0   100.00%
criffel_lrc      collapsed    154,608  145,157  6,054   2,675   4      718    0       0   100.00%
both             uncollapsed  965,334  899,246  33,237  13,835  92     8,308  10,616  0   98.83%
both             collapsed    683,018  631,379  30,716  8,915   84     4,908  7,016   0   98.90%
spare, revision  uncollapsed  28,084   8        14,042  656     0      13,378 0       0   counted apart
===============  ===========  =======  =======  ======  ======  =====  =====  ======  ==  ==========

The goal of 98% uncollapsed is met in all and in each level's own cells.
The partition's coverage is 98.46%, against 98.59% in the base. Its AU
faults (10,616, against 10,472) lie on the SRAMs' own pins, on tie cells,
on logic that reaches only SRAM pins and on the maps' read-data registers
(384, as in the base), while the partition has fewer faults in all
(734,496 against 783,352). The what-if of an SRAM bypass would take the partition to
100.00% with 34 more patterns.

Patterns and proof
------------------

=================================  ===========================================
item                               value
=================================  ===========================================
patterns                           2,832 (2,752 in the base)
test time, shift at 25 MHz         80.32 ms, patterns x (708 + 1) x 40 ns
every pattern, event-driven        PATTERNS PASS, 2,832 patterns, 80,147,024
simulator, final netlists          bits compared, 2,011,428 tester cycles
control                            a chain cut at the top is refused by the
                                   model; a short pattern set (1,919
                                   patterns, 97.33% partition, 97.76% both)
                                   fails the goal
STIL                               written, read back and parsed
=================================  ===========================================

The control's short set first stopped the report on a fault at a
partition's pin at the top, which the report could not place; the report
now takes the partition as such a fault's cell (``7734d9f``).
