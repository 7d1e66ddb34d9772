Sign-off 09: the 3.0 base from a clean checkout
===============================================

Commit ``f8b334f`` was cloned beside the locked limits with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--record`` was run alone. It built
both levels from the RTL to GDS, ran the sign-off command on each, ran the
project's checks on the final netlists, made and proved the patterns and
wrote the hand-off. CI's ``.ci/run`` then ran alone on commit ``1b0923d``,
which changes only how CI orders its steps, in a fresh clone with an empty
HOME.

==========================================  ======================================  ==========
step                                        result                                  time
==========================================  ======================================  ==========
``make signoff`` (both levels, checks,      exit 0                                  90 min
patterns, hand-off)
lrc_stripe                                  SIGNOFF PASS, 29 passed, extra DRC
                                            rules included
criffel_lrc                                 SIGNOFF PASS, 30 passed, extra DRC
                                            rules included
``.ci/run``                                 3 passed, 0 failed                      22 min
==========================================  ======================================  ==========

``signoff/pending`` is empty. The --record run wrote both levels' rows of
``runs/signoff.csv``, committed with this record, so the record check had
nothing to compare; excerpts of both reports are
``runs/signoff_lrc_stripe.txt`` and ``runs/signoff_criffel_lrc.txt``. The
partition's drc took 1,233 s and the top's 1,207 s; the top's drc and lvs
read the partition as a black box, since its own run had passed on the same
GDS. No ``--release`` run was made, since the base is not a release.

Both final DEFs equal those of the working build byte for byte, and the
partition's equals that of 2.0 (``runs/lrc_stripe_07.rst``), so the figures
of ``runs/criffel_lrc_11.rst`` and the power breakdown of
``runs/power_01.rst``, measured on the working build's layouts, are this
run's layouts. The patterns file equals the working build's.

Sign-off figures
----------------

==========================  ==================  ==================
figure                      lrc_stripe          criffel_lrc
==========================  ==================  ==================
setup, slow, worst mode     +0.295 ns           +1.119 ns
hold, fast, worst mode      +0.105 ns           +0.024 ns
clock skew, port skew       0.513 ns, 0.103 ns  0.379 ns, 0.058 ns
cells, synthesized          20,437              26,274
placed cells                27,465              34,455
cell area                   572,527 um2         617,689 um2
wire length                 1,563,599 um        2,575,009 um
power at the workload       41.38 mW            204.05 mW
IR drop at the workload     0.104%              0.921%
lines, branches             100%, 100%          99.7%, 99.5%
mutants, all and control    29 of 30, 19 of 20  28 of 30, 19 of 20
==========================  ==================  ==================

The top's power is the sign-off's sum of its own cells and four times the
partition's own run.

The project's checks in this run
--------------------------------

=============================  ==============================================
check                          result
=============================  ==============================================
equivalence, final against     proved at both levels (spare cells removed),
synthesized and RTL            golden x free
scan shift                     all 40 chains on the final netlists; the
                               partition's 8 alone
MBIST on the final netlists    March C- through the TAP at both levels, and
                               the top's overrun run (53 s)
fault runs on the netlists     15 runs, one fault of each kind in each macro
                               type, each flagged in its own macro's bit
MBIST fault runs on the RTL    every run of ``make mbist-faults``
bench, unit, four-state reset  pass (``bench-sim``, ``unit``, ``xcheck``)
flat timing                    pass: setup +0.285 ns, hold +0.042 ns fast,
                               skew 0.587 ns, boundary 0.198 ns slow
                               (``u_stripe2``); scan_en +22.574 ns into shift
                               and +52.930 ns into capture
drop in shift and MBIST        top 0.858% and 1.292% at 1.25 times the power,
                               against 1.6%; partition 0.183% and 0.214%
hold buffers                   0.31% partition, 0.00% top
patterns                       2,752, all pass on the final netlists; 200
                               sampled faults agree; the controls fail as
                               they should; STIL read back and parsed
                               (``runs/atpg_04.rst``)
hand-off                       views of both levels; 24 constraint sets held
                               to the project's within 0.001 ns; scan
                               definitions read back; manifest
=============================  ==============================================

``make bench`` with its probe check, ``bench-controls`` and the sign-off's
function groups run in CI on the same RTL and bench (below), not in ``make
signoff``.

CI
--

``.ci/run`` took 1,293 s alone, within its aim of 30 minutes, against 46
minutes for 2.1 beside its clean run. It leaves out the 2.1 ECO, and runs
its function side (the sign-off's lock, design, bench, coverage and
mutants groups at both levels, ``make bench`` with the overrun probe, the
overrun and paced controls, the simulator, unit and MBIST fault runs) in the
background while both levels are built and checked. In this run the probe
saw the clear meet the set at sweep step 12, the overrun run failed on the
RTL copy without the flag's set term (row of 3,701 cycles, STATUS
0x00000010), and the paced run failed with a gap of 3,706 cycles.
