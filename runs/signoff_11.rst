Sign-off 11: main after release 3.0, from a clean checkout
==========================================================

Commit ``d2d302c`` was cloned beside the locked set with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--record`` was run alone. It built
both levels from the RTL to GDS and gave SIGNOFF PASS for ``lrc_stripe``
and ``criffel_lrc``. It then stopped in ``unit``: the front end's unit
bench, which runs in four states, failed the clock gate's new assertion
at the edge where the reset rises. Commit ``e7dc430`` takes the reset as
sampled at the edge in that assertion, and makes the MBIST controller's
early stop take a start as its state machine does (the four-state reset
check, the next target, had found ``cin_ready`` unknown after a core
reset alone). Neither changes a netlist. The checkout was brought to
``e7dc430``, and the rest of ``make signoff`` ran in the same build: both
levels' layouts again (their final DEFs equal those of ``d2d302c`` byte for byte: partition SHA-1 ``0396643c...``, top ``047c808b...``), the project's checks
on the final netlists, the patterns with their proof, power and hand-off,
and the bench's controls. ``signoff run --release`` then ran on both levels
at ``e7dc430``, one after the other.

==========================================  ======================================  ==========
step                                        result                                  time
==========================================  ======================================  ==========
``make signoff``, up to ``unit``            lrc_stripe and criffel_lrc signed off;  46 min
(``d2d302c``)                               stopped in ``unit`` (above)
lrc_stripe                                  SIGNOFF PASS, 29 passed, extra DRC
                                            rules included
criffel_lrc                                 SIGNOFF PASS, 30 passed, extra DRC
                                            rules included
rest of ``make signoff`` at ``e7dc430``     every target passes but                 72 min
                                            ``patterns-xcheck`` (below); stopped
                                            once in ``atpg``
lrc_stripe ``--release`` (``e7dc430``)      SIGNOFF PASS, 30 passed                 6 min
criffel_lrc ``--release`` (``e7dc430``)     SIGNOFF PASS, 31 passed                 11 min
``.ci/run`` at ``73331f2``, alone           3 passed, 0 failed                      28 min
==========================================  ======================================  ==========

The rest of ``make signoff`` stopped once more, in ``atpg``: the pattern
generator did not compile, since this machine had no CaDiCaL headers
(``libcadical-dev``, which the README names and ``.ci/run`` installs).
Once the package was installed, it went on from ``atpg`` in the same
build.

``signoff/pending`` is empty. The --record run wrote both levels' rows of
``runs/signoff.csv``, committed with this record; the ``--release`` runs
compared against them. Excerpts of the record run's reports are
``runs/signoff_lrc_stripe.txt`` and ``runs/signoff_criffel_lrc.txt``. The
top's drc and lvs read the partition as a black box, since its own run had
passed on the same GDS. Both levels' goals passed: the partition's power
29.119 mW (at most 35), the top's 127.72 mW (at most 170) and its row time
2,786 cycles (at most 2,840).

The layout records ``runs/lrc_stripe_09.rst`` and ``runs/criffel_lrc_13.rst``
and the power record ``runs/power_03.rst`` were measured on the working
build, whose final DEFs equal this run's.

Sign-off figures
----------------

==========================  ==================  ==================
figure                      lrc_stripe          criffel_lrc
==========================  ==================  ==================
setup, slow, worst mode     +0.249 ns           +1.366 ns
hold, fast, worst mode      +0.106 ns           +0.045 ns
port skew                   0.096 ns            0.068 ns
cells, synthesized          18,329              25,681
placed cells                25,661              34,728
cell area                   559,575 um2         628,641 um2
wire length                 1,537,774 um        2,640,560 um
power at the workload       29.12 mW            127.72 mW
IR drop at the workload     0.078%              0.611%
lines, branches             100%, 99.7%         99.7%, 99.1%
mutants, all and control    27 of 30, 18 of 20  29 of 30, 18 of 20
==========================  ==================  ==================

The top's power is the sign-off's sum of its own cells and four times the
partition's own run.

Mutants
-------

The partition's survivors are 3 (the right map wrapper's ``a_men`` stuck
at 1, which only adds reads whose data is not used), 11 (the output pass's
``start`` held, which reloads bounds that a port register holds through
the pass), 24 (the hold value of ``right_addr[8]``, which no read uses),
96 (a command accepted while the solver is busy, which the seam resolver
never offers) and 99 (``new_row`` as the row settings' load condition,
which the row gate already gives); 8 were set aside by the sign-off's
rule. The top's survivors are 14 (a bit of the right minima's merge in the
partition's RTL, not reached by the top's short runs), 96 (a gate's reset
term inverted, which holds the gate open and changes only power) and 111
(the candidate banks' bank select, in the partition's RTL). The gate
assertion of ``d2d302c`` fires on mutant 96's change in the RTL bench
(``stripe-gate-control-reset-term``), but the sign-off's mutant runs
simulate a netlist without assertions, so it still survives there.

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
fault runs on the netlists     one fault of each kind in each macro type,
                               each flagged in its own macro's bit
MBIST fault runs on the RTL    every run of ``make mbist-faults``
bench, unit, four-state reset  pass (``bench-sim``, ``unit``, ``xcheck``)
flat timing                    pass: setup +0.282 ns slow, hold +0.048 ns
                               fast, skew 0.640 ns, boundary 0.147 ns slow
                               (``u_stripe1``) against the goal of 0.18 ns;
                               the control fails on a 0.19 ns edge
drop in shift and MBIST        top 0.892% and 1.033% at 1.25 times the
                               power, against 1.6%; partition 0.274% and
                               0.265%, against 0.4%
hold buffers                   0.46% partition, 0.50% top
bench controls                 every control fails as it should, the new
                               gate control among them
patterns                       2,865, all pass on the final netlists (81.1
                               million bits); the controls fail as they
                               should; STIL read back and parsed
                               (``runs/atpg_06.rst``); shift drop at the
                               busiest load 0.277% and 0.908%, capture
                               0.254% and 0.917% at worst
sampled faults against the     FAIL: 199 of 200 agree; one fault whose
simulator                      effect reaches a scan output only as an
                               unknown is a detection to the simulator
                               and not to the generator
                               (``runs/atpg_06.rst``)
hand-off                       views of both levels; 24 constraint sets held
                               to the project's within 0.001 ns; scan
                               definitions read back; manifest of 159
                               files, release ``3.0``, commit
                               ``e7dc43052387+`` (the checkout's recorded
                               figures and pictures not yet committed)
=============================  ==============================================

CI
--

``.ci/run`` first ran at ``e7dc430`` and failed in the partition's flow
gate, which counted one scan input as unconstrained: its scan source is an
observe register behind an inverter pair that timing repair put on the
scan wire, and the gate traced scan sources through buffers and delay
cells only. Commit ``73331f2`` traces through inverters too, and changes
nothing that a layout or the sign-off reads. ``.ci/run`` then ran alone at
``73331f2`` in a fresh clone with an empty HOME: 3 passed, 0 failed in
1,683 s, within its aim of 30 minutes.

Not run
-------

Density rules and metal fill; ``make bench-starts`` (run at ``8259a03``,
every start passed); the CI of this record's final commit is the row
above.
