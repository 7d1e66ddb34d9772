Sign-off 07: release 2.0
========================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
``068a085`` with an empty build folder. It built both levels of release 2.0
from the RTL to GDS, ran the sign-off command on both (renewing the
recorded figures of ``runs/signoff.csv``, which the earlier 1.x figures no
longer matched), the project's own checks on the final netlists, and then
made and proved the patterns and wrote the hand-off. It took 99 minutes and
exited 0::

    SIGNOFF PASS lrc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS criffel_lrc: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check has nothing to compare in a run that renews the record.
In the same checkout and build, ``signoff run --release`` then ran on both
levels, one after the other, against the renewed record::

    SIGNOFF PASS lrc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS criffel_lrc: 31 passed; not applicable: frozen, rebuilt, faults

They took 8 and 13 minutes. The top's levels check found the partition's
whole run on this GDS and RTL, and the record check of both passed against
the renewed record.

``signoff/pending`` is empty. Both runs of ``make signoff`` ran the kit's
extra DRC rules (the partition in 18 minutes, the top in 23); the
``--release`` runs leave them out above 10,000 cells, as the command does,
and say so. Both final DEFs equal those of the working build byte for byte,
and the pattern set equals the working build's (2,760 patterns, the same
classes), so the figures of ``runs/lrc_stripe_07.rst``,
``runs/criffel_lrc_10.rst`` and ``runs/atpg_03.rst`` are this run's.
Excerpts of the release reports are in ``signoff_lrc_stripe.txt`` and
``signoff_criffel_lrc.txt``.

``.ci/run`` passed on commit ``b53e55c`` (the same sources and the CI flow
gate that leaves out the registers unclocked by design) in a fresh clone,
with an empty HOME, in 26 minutes (``3 passed, 0 failed``).

The project's own checks in this run
------------------------------------

=============================  ==============================================
check                          result
=============================  ==============================================
equivalence, final against     proved at both levels (spare cells removed);
synthesized and RTL            the RTL proofs with golden x free
scan shift                     all 40 chains, walking one, walking zero and
                               random bits, on the final netlists
March C- through the TAP       passes on the final netlists of both levels;
                               STATUS[10] reads the outcome
fault runs on the netlists     15 runs, one fault of each kind in each macro
                               type, each flagged in its own macro's bit,
                               ``nt_status_stuck_s1_m0`` with STATUS[10]
MBIST fault runs on the RTL    every run of ``make mbist-faults`` passes,
                               the STATUS[10] runs in every stripe included
bench, unit, four-state reset  pass
flat timing                    pass: setup +0.285 ns, hold +0.061 ns, skew
                               0.626 ns, boundary 0.185 ns at the slow
                               corner; scan_en +22.435 ns into shift and
                               +52.949 ns into capture
drop in shift and MBIST        within 0.4% and 1.6% at 1.25 times the power
hold buffers                   0.31% partition, 0.00% top
patterns                       2,760, all pass on the final netlists; 200
                               sampled faults agree; both controls fail as
                               they should; STIL read back and parsed
=============================  ==============================================
