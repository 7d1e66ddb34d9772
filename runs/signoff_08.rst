Sign-off 08: release 2.1 from a clean checkout
==============================================

Commit ``a75c48d`` was cloned beside the locked limits with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--record`` was run, then ``signoff
run signoff/criffel_lrc_eco2.toml --release``. CI's ``.ci/run`` ran on the
same commit at the same time, with an empty HOME.

==========================================  ======================================  ==========
step                                        result                                  time
==========================================  ======================================  ==========
``make signoff`` (2.0 rebuild, the ECO,      exit 0                                  137 min
checks, 2.1 patterns, hand-off)
lrc_stripe                                  SIGNOFF PASS, 29 passed
criffel_lrc (2.0)                           SIGNOFF PASS, 30 passed
criffel_lrc_eco2 (2.1)                      SIGNOFF PASS, 31 passed, extra DRC
                                            rules included
criffel_lrc_eco2 ``--release``              SIGNOFF PASS, 32 passed                 12 min
``.ci/run``                                 4 passed, 0 failed                      46 min
==========================================  ======================================  ==========

``signoff/pending`` is empty. The --record run wrote the three levels' rows
of ``runs/signoff.csv``, committed with this record; the release run's
excerpt is ``runs/signoff_criffel_lrc_eco2.txt``.

The project's checks in the same run, on the 2.1 netlists: the patched bench
(17 runs, the set and the clear met in one cycle at sweep step 12), its
control on the 2.0 RTL (fails on a row of 3,701 cycles, STATUS 0x00000010
where 0x00000810 is due), the overrun, mbist, mbist_status and STATUS[10]
fault runs on the ECO's netlist (115 s), scan shift through 40 chains, flat
timing (PASS), drop in shift and MBIST (top 0.818% and 1.267% at 1.25 times,
as in 2.0), hold share (0.00% at the top), the flow gate (0 unconstrained
endpoints, 0 router violations), the spare table (16 used in 3 of 110
modules), the splice's control, the masks (7 layers differ, all in the top
cell), the ECO's proof against the patched RTL, 2,758 patterns with 98.59%,
100.00% and 98.92%, all passing in the event-driven simulator, 200 sampled
faults agreeing, both controls and the STIL checks failing as they should.
The 2.0 levels' own netlist checks passed too; their patterns were not made
again, since the hand-off is now that of 2.1.

The flat capture setup at the slow corner reads +3.411 ns on 2.1 against
+3.481 ns on 2.0 on the same path (a queue pointer to ``scan_out[4]``) with
the same arrival: the port budget is taken from the register at the mean
clock arrival, the new sink moved that mean, and another register with less
clock reconvergence credit became the reference. Sign-off's capture slack
is +3.552 ns in both.

CI took 46 minutes, over its aim of 30, while this run used 14 of the 15
cores; on its own the 2.0 CI took 26 minutes, and 2.1 adds the ECO, its
proof and two builds of the patched bench.
