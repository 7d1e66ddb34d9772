Stuck-at patterns run 03
========================

Run 03 is the stuck-at pattern set of release 2.0, made on the final
netlists of run ``lrc_stripe_07`` (in its four instances) and run
``criffel_lrc_10``. The pattern generator, its test model, the constraints
of ``dft/test_constraints.txt`` and the fault classes are those of release
1.2 (``runs/atpg_01.rst``), unchanged. The figures come from ``make signoff``
in the clean checkout of commit ``068a085`` (seed 1, 8 threads, 83 s for
the generator); the working build gave the same 2,760 patterns and the same
classes with 4 threads.

Test model
----------

835,551 primitive nodes in 72 levels. 40 chains traced from each
``scan_in`` to its ``scan_out``: 8 x 707 to 708 flops at the top and 8 x 704
to 705 in each partition, 28,209 scan cells, the 96 observe flops among
them. 20 registers of the MBIST controller and collars are held at their
reset value in every pattern, as in 1.2. In test mode the observe gates are
open, and the candidate banks' read registers load the write data at their
macros' pins, so their own pins are known in capture. The clock gates take
``SCE`` from ``scan_en``, as the netlist wires them.

Faults are stuck-at 0 and 1 on every pin of every cell of both levels, the
SRAMs and tie cells included: 1,046,216 faults in 743,408 classes. The
faults of the spare modules and of the revision pairs, 28,084, are counted
apart from both levels.

Coverage
--------

===============  ===========  =========  =======  ======  ======  =====  ======  ======  ==  =============
level            faults       all        DT       UT      UB      UB-CG  UR      AU      ND  test cov.
===============  ===========  =========  =======  ======  ======  =====  ======  ======  ==  =============
lrc_stripe       uncollapsed  783,352    731,720  26,932  9,076   96     5,056   10,472  0   98.59%
lrc_stripe       collapsed    557,008    515,638  24,382  6,006   76     3,958   6,948   0   98.67%
criffel_lrc      uncollapsed  234,780    224,146  6,021   4,222   0      391     0       0   100.00%
criffel_lrc      collapsed    158,340    149,514  5,865   2,679   0      282     0       0   100.00%
both             uncollapsed  1,018,132  955,866  32,953  13,298  96     5,447   10,472  0   98.92%
both             collapsed    715,348    665,152  30,247  8,685   76     4,240   6,948   0   98.97%
spare, revision  uncollapsed  28,084     8        14,042  656     0      13,378  0       0   counted apart
===============  ===========  =========  =======  ======  ======  =====  ======  ======  ==  =============

The goal of 98% uncollapsed is met in all and in each level's own cells,
so ``signoff/pending`` lost its two coverage rows. Release 1.2 read 95.89%
in the partition and 96.86% in both. Every remaining fault that counts is
AU, all in the partition: 6,128 on the SRAMs' own pins (3,840 on the
single-port and 2,288 on the two-port macros), 2,032 on tie cells on tied
pins, and the rest on drivers whose every path reaches only an SRAM pin or
needs a known SRAM output (the map macros' read registers, 384). The tap
plan's what-if of ``runs/atpg_02.rst`` predicted 98.54% for the partition;
the built design reads 98.59%. An SRAM bypass would still take the
partition to 100% (what-if ``sram-bypass``, 10,472 faults).

Patterns and proof
------------------

=================================  ===========================================
item                               value
=================================  ===========================================
patterns                           2,760 (2,601 in 1.2)
compared bits                      77,500,800 unloaded, 339,480 at the outputs
test time, shift at 25 MHz         78.27 ms, patterns x (708 + 1) x 40 ns;
                                   78.36 ms with the setup, the settle cycle,
                                   the 20 ns capture and the last unload
every pattern, event-driven        PATTERNS PASS, 2,760 patterns on the final
simulator, final netlists          netlists by the scan protocol
sampled faults                     200 planted one at a time, 200 agree with
                                   the generator, 0 disagree
controls                           a flipped expected bit and a planted
                                   detected fault fail the simulation; a cut
                                   chain fails the model; a pattern set cut
                                   short (97.95% in the partition) fails the
                                   goal
STIL                               written from the patterns, read back bit
                                   for bit, and parsed by a second parser
=================================  ===========================================

The STIL's waveforms come from ``constraints/tester.tcl``: shift at 40 ns
with inputs at 0 ns, outputs strobed at 12 ns and the clocks high from 24
to 34 ns; one settle cycle of 40 ns with the clocks stopped; capture at 20
ns with inputs at 0 ns, strobe at 5 ns and the pulse from 12 to 17 ns. The
top's shift and capture constraints take their clocks and port budgets from
the same file, so the sign-off times what the tester applies, and the flat
timing times the rise of ``scan_en`` into shift (+22.435 ns at the slow
corner) and its fall through the settle cycle into capture (+52.949 ns).

Activity and drop
-----------------

``make patterns-power`` reads the toggle rates from the patterns and runs
the drop at them, at 1.25 times the power:

================================  ==================  ==================
figure                            lrc_stripe          criffel_lrc
================================  ==================  ==================
shift rate, mean over all loads   0.4937              0.4913
shift rate, busiest load          0.5161 (u_stripe2,  0.5165 (pattern
                                  pattern 106)        2217)
capture rate of the flops         0.1584              0.0613
shift drop at the busiest load,   0.186% / 0.168%     0.733% / 0.833%
VDD / VSS (limit 0.4% and 1.6%)
capture power, x1.25              34.25 mW            154.00 mW
capture drop, VDD / VSS           0.177% / 0.153%     0.760% / 0.867%
================================  ==================  ==================

The busiest loads shift above the 0.5 at which ``make criffel_lrc-ir-modes``
runs shift, so the drop was run again at their rates; both levels stay
within their shares. The capture figures hold every clock gate open and do
not price the fall of ``scan_en``.
