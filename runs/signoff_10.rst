Sign-off 10: release 3.0 from a clean checkout
==============================================

Commit ``34d143f`` was cloned beside the locked set with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--record`` was run alone. It built
both levels from the RTL to GDS, ran the sign-off command on each with the
bench's controls beside it, and ran the project's checks on the final
netlists. It then stopped in ``atpg-control``: the pattern report of the
control's short pattern set stopped with ``report: no cell for instance
u_stripe0`` before its coverage lines, since the short set left faults on
a partition's pins at the top aborted, which the report could not place.
The report takes the partition as the cell of such a fault from commit
``7734d9f``, which changes nothing else that the build reads. The checkout
was brought to that commit, and the rest of ``make signoff`` (``make atpg
atpg-control handoff`` and the patterns' targets) ran in the same build.
``signoff run --release`` then ran on both levels, one after the other.

==========================================  ======================================  ==========
step                                        result                                  time
==========================================  ======================================  ==========
``make signoff``, up to ``atpg``            lrc_stripe and criffel_lrc signed off,  78 min
                                            project checks passed; stopped in
                                            ``atpg-control`` (above)
lrc_stripe                                  SIGNOFF PASS, 29 passed, extra DRC
                                            rules included
criffel_lrc                                 SIGNOFF PASS, 30 passed, extra DRC
                                            rules included
rest of ``make signoff`` at ``7734d9f``     exit 0                                  38 min
lrc_stripe ``--release``                    SIGNOFF PASS, 30 passed                 7 min
criffel_lrc ``--release``                   SIGNOFF PASS, 31 passed                 12 min
``.ci/run`` at ``482c8ca``, alone            3 passed, 0 failed                      24 min
==========================================  ======================================  ==========

``signoff/pending`` is empty. The --record run wrote both levels' rows of
``runs/signoff.csv``, committed with this record, so the record check had
nothing to compare there; the ``--release`` runs compared against them.
Excerpts of the record run's reports are ``runs/signoff_lrc_stripe.txt``
and ``runs/signoff_criffel_lrc.txt``. The partition's drc took 1,255 s and
the top's 1,277 s; the top's drc and lvs read the partition as a black box,
since its own run had passed on the same GDS. Both levels' goals passed:
the partition's power 28.278 mW (at most 35), the top's 123.74 mW (at most
170) and its row time 2,786 cycles (at most 2,840).

Both final DEFs equal those of the working build byte for byte (partition
``32355e19...``, top ``457afdf2...``), so the layout records
``runs/lrc_stripe_08.rst`` and ``runs/criffel_lrc_12.rst`` and the power
record ``runs/power_02.rst``, measured on the working build's layouts, are
this run's layouts.

Sign-off figures
----------------

==========================  ==================  ==================
figure                      lrc_stripe          criffel_lrc
==========================  ==================  ==================
setup, slow, worst mode     +0.397 ns           +1.507 ns
hold, fast, worst mode      +0.105 ns           +0.065 ns
port skew                   0.080 ns            0.094 ns
cells, synthesized          18,312              25,467
placed cells                25,684              33,896
cell area                   555,370 um2         618,689 um2
wire length                 1,503,499 um        2,709,446 um
power at the workload       28.28 mW            123.74 mW
IR drop at the workload     0.053%              0.587%
lines, branches             100%, 99.7%         99.7%, 98.6%
mutants, all and control    26 of 30, 18 of 20  29 of 30, 19 of 20
==========================  ==================  ==================

The top's power is the sign-off's sum of its own cells and four times the
partition's own run.

Mutants
-------

The partition's survivors are 3 (the right map wrapper's ``a_men`` stuck
at 1, which only adds reads whose data is not used), 10 (the output pass's
bounds reloaded in every open cycle of the fill gate, from a port register
that holds them through the pass), 11 (the solver's branch gate open in
every cycle, which only adds clock edges), 24 (the hold value of
``right_addr[8]``, which no read uses, since each read loads the address
the cycle before), 96 (a command accepted while the solver is busy, which
the seam resolver never offers, as in the base) and 99 (``new_row`` as the
row settings' load condition, which the row gate already gives). Mutant 8
(the collar's ``pin_men`` without reset) was set aside by the sign-off as
a change at an idle RAM pin. The top's survivors are 13 (a bit of the
diagonal minima's merge in the partition's RTL) and 110 (the candidate
banks' bank select), both in the partition's RTL and not reached by the
top's short runs. Mutants 3, 10, 11 and 99 change power or nothing at the
outputs; the assertions of the new logic check that gates are shut without
work and that suppressed reads are not used, not that power is least.

The project's checks in this run
--------------------------------

=============================  ==============================================
check                          result
=============================  ==============================================
equivalence, final against     proved at both levels, golden x free
synthesized and RTL
scan shift                     all 40 chains on the final netlists (1,752
                               shift cycles); the partition's 8 alone
MBIST on the final netlists    March C- through the TAP at both levels
fault runs on the netlists     15 runs, one fault of each kind in each
                               macro type, each flagged in its own macro's
                               bit
MBIST fault runs on the RTL    every run of ``make mbist-faults``
bench, unit, four-state reset  pass (``bench-sim``, ``unit``, ``xcheck``)
flat timing                    pass: setup +0.388 ns slow, hold +0.065 ns
                               fast, skew 0.479 ns, boundary 0.168 ns slow
                               (``u_stripe2``) against the goal of 0.18 ns;
                               scan_en +22.636 ns into shift and +52.289 ns
                               into capture; the control fails on a
                               0.19 ns edge
drop in shift and MBIST        top 0.799% and 0.967% at 1.25 times the
                               power, against 1.6%; partition 0.242% and
                               0.152%, against 0.4%
hold buffers                   0.59% partition, 0.05% top
bench controls                 every control fails as it should: the
                               overrun, paced and observe controls, 13 top
                               gate controls, 10 partition gate controls
                               and 12 solver controls
patterns                       2,832, all pass on the final netlists (80.1
                               million bits); 200 sampled faults agree;
                               the controls fail as they should; STIL
                               read back and parsed (``runs/atpg_05.rst``);
                               shift drop at the busiest load 0.245% and
                               0.815%, capture 0.206% and 0.782% at worst
hand-off                       views of both levels; 24 constraint sets held
                               to the project's within 0.001 ns; scan
                               definitions read back; manifest of 159
                               files, which names the release ``3.0-base``
                               (from ``9625795`` it names ``3.0``)
=============================  ==============================================

CI
--

``.ci/run`` ran alone on commit ``482c8ca`` (the sources of the resumed
run and the release's records) in a fresh clone with an empty HOME, and
took 1,416 s, within its aim of 30 minutes: the function side (the
sign-off's lock, design, bench, coverage and mutants groups at both
levels, ``make bench`` with the overrun probe, the overrun and paced
controls, the simulator, unit and MBIST fault runs) beside both levels'
layouts, flow gates, flat timing, drop runs, equivalence, MBIST on the
final netlists, early sign-off and the patterns with their controls. The
controls of the new assertions are in ``make signoff``, not in CI.

Not run
-------

The ``--release`` runs leave out the kit's extra DRC rules above 10,000
cells, as the command does, and say so; the record run ran them at both
levels. Density and metal fill were not checked at either level. The power
breakdown (``runs/power_02.rst``) is not part of ``make signoff`` and ran
on the working build's layouts, which equal this run's. The 2.0 and 2.1
tags were not rebuilt in this release.
