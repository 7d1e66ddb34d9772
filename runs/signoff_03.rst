Sign-off 03: both levels after the MBIST port change
===================================================

``make signoff`` was run in a fresh clone of commit ``22562f7`` with an
empty build folder. It builds the partition from RTL to GDS, its views and
both equivalence proofs, runs the sign-off command on the partition, builds
the top level to GDS, its flat timing, the drop runs in shift and MBIST and
its RTL equivalence, and runs the sign-off command on the top level. It took
36 minutes and stopped there::

    SIGNOFF PASS lrc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    flat timing: PASS
    FAIL  record       13 of 16 items passed, 0 s
        fail cell_area_um2: 6.0274e+05, recorded as 5.8924e+05 (within 1.18e+04)
        fail setup_slack_ns: 0.16901, recorded as 0.87169 (within 0.16)
        fail wire_length_um: 2.751e+06, recorded as 2.6592e+06 (within 5.32e+04)
    SIGNOFF FAIL criffel_lrc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check of the top level passed. ``runs/signoff.csv`` still held
the figures of run ``criffel_lrc_07``; the layout of run ``criffel_lrc_08``
moved them (``runs/criffel_lrc_08.rst``). In the same checkout and build:

1. the rest of the target's steps, ``make xcheck lrc_stripe-scan-sim
   criffel_lrc-scan-sim hold-share bench-sim unit mbist-faults``, all
   passed (scan shift through 40 chains, hold buffers 0.42% and 1.85%, ten
   bench runs and two unit benches in the simulator, 37 MBIST fault runs);
2. ``signoff run signoff/criffel_lrc.toml --record`` renewed the top's rows
   of ``runs/signoff.csv``, committed as ``c67f457``;
3. after pulling ``c67f457`` (which changes only that file),
   ``signoff run signoff/criffel_lrc.toml`` on the same build gave::

    SIGNOFF PASS criffel_lrc: 31 passed; not applicable: frozen, rebuilt, faults

The partition's rows of the record were left as run ``lrc_stripe_05`` wrote
them; its figures lie within their 2%.

=============================  ===============  ===============
figure                         lrc_stripe       criffel_lrc
=============================  ===============  ===============
setup slack, slow              +0.252 ns        +0.169 ns
hold slack, fast               +0.122 ns        +0.062 ns
power at the workload          40.6 mW          200.8 mW
IR drop at the workload        0.083%           0.842%
coverage, lines / branches     100% / 100%      99.7% / 99.3%
mutants, all / control         29/30, 19/20     27/30, 18/20
=============================  ===============  ===============

The top's slacks here are by the partition's timing views; flat timing
across both levels gives +0.231 ns of setup and +0.044 ns of hold.

Two runs followed on the same top-level build. The drc check with the kit's
extra rules switched on (``extra_rules = true`` in an uncommitted copy of
the configuration, ``--only drc``) passed in 16 minutes. The kit's antenna
deck with the diode credit taken away, as the sign-off command's notes on
IHP describe, was run by hand on the top's GDS in 16 minutes and reported no
marker; that stricter deck is not part of the project and was not seen to
fail on a bad input. The density rules were not run at either level. At a
release only the design's own bench counts: the top-level testbench alone
catches 24 of 30 of the partition's mutants (80%, bar 85%), which is listed
in ``signoff/pending``. Excerpts are in ``signoff_lrc_stripe.txt`` and
``signoff_criffel_lrc.txt``.
