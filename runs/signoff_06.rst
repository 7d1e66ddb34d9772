Sign-off 06: release 1.2
========================

``make signoff`` was run in a fresh clone of commit ``2ae2a49`` with an
empty build folder. It built both levels of release 1.0 from RTL to GDS and
release 1.1 by its ECO, ran the sign-off command on the three
configurations and the project's own checks on the 1.1 netlists, and then
made and proved the release 1.2 patterns and wrote the hand-off. It took 87
minutes and exited 0::

    SIGNOFF PASS lrc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS criffel_lrc: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS criffel_lrc_eco1: 32 passed; not applicable: rebuilt, faults

In the same checkout and build, ``signoff run signoff/criffel_lrc_eco1.toml
--release`` then passed in 552 s (excerpt in ``signoff_criffel_lrc_eco1.txt``)::

    SIGNOFF PASS criffel_lrc_eco1: 32 passed; not applicable: rebuilt, faults

Its drc check leaves out the kit's extra rules for a release of over 10,000
cells, as the command does, and says so; they ran and passed in the ECO's
run of ``make signoff``. The two rows of ``signoff/pending`` are the
project's own (the stuck-at coverage) and no check of the command's.

A first clean run of commit ``71873dc`` was stopped ten minutes in, when
the pattern runs were found to need the hand-off's scan cells table, which
neither ``make ci`` nor that commit's ``make signoff`` had written by then.
Commit ``2ae2a49`` makes the table optional (it only names the flops of a
mismatch) and writes the hand-off before the pattern runs in ``make
signoff``. ``.ci/run`` passed on ``2ae2a49`` with an empty HOME in 1,497 s,
with the pattern generator, its controls, 8 patterns and 8 sampled faults on
the final netlists. ``2ae2a49`` is tagged ``v1.2``; the commits after it
change only documents and records.

Release 1.2 checks
------------------

The pattern set of the clean build equals that of the working build byte
for byte (``patterns.txt``, MD5 ``39025ce6``), so the figures of
``runs/atpg_01.rst`` are this run's.

======================================  ====================================
check                                   result
======================================  ====================================
patterns and coverage (``make atpg``)   2,601 patterns; test coverage
                                        95.89% partition and 96.86% both,
                                        OPEN (listed), 100.00% top, PASS
generator controls (``atpg-control``)   a cut chain and an unlisted miss
                                        both fail
every pattern on the final netlists     PATTERNS PASS 2601 patterns,
                                        71,774,595 bits compared, 359 s
sampled faults (``patterns-xcheck``)    200 agree, 168 detected, 0
                                        disagree, 286 s
controls (``patterns-controls``)        a flipped bit and a planted DT
                                        fault both fail the run
STIL in the hand-off                    written, read back bit for bit
                                        (``check_stil: PASS``), count and
                                        test time in the manifest
STIL controls and second parser         a cut and a flipped file refused;
                                        the second parser reads the file and
                                        refuses a cut one
shift drop at the busiest load's rate,  partition 0.213% (VDD), top 0.758%
1.25 times the power                    (VSS), within 0.4% and 1.6%
capture cycle at 20 ns                  41.17 mW a partition, 178.28 mW at
                                        the top
======================================  ====================================

The checks of release 1.1 (``runs/signoff_05.rst``) ran again in this run
and passed with the same figures.
