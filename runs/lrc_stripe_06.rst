lrc_stripe run 06: the partition after the MBIST port change
============================================================

Run 06 is the partition of commit ``2181248`` and later, in which the MBIST
collar of each two-port working map writes through port B and reads
through port A. It was built by ``make signoff`` in clean checkouts of
commits ``9f0b49e`` and ``22562f7`` (which adds the scan-chain end rule of
run ``criffel_lrc_08``), each with an empty build folder, and both gave a
byte-identical final DEF and the same sign-off figures. The layout settings
are those of run 05. The figures are the sign-off command's, from the run
on ``22562f7``.

=====================================  ================================
figure                                 value
=====================================  ================================
cells, synthesized                     19,931 (5,613 registers), as
                                       synthesis reports them; 19,925
                                       as sign-off counts them
standard-cell area, synthesized        409,729 um2
placed cells, final                    25,338
standard-cell area, final              546,013 um2
utilization of the free core           82% (62% synthesized)
outline                                1,296.00 x 952.56 um
lockup latches                         47 (5 of them added after the tree)
chain lengths                          701 to 702 flops, 8 chains
clock latency, slow                    1.54 ns
clock slew, worst                      55 ps
global route overflow                  0 (first pass 2,966 tracks)
router violations                      0
wire length                            1,326,807 um
IR drop at the workload                0.083% (limit 0.32%)
power at the workload                  40.6 mW
DRC, LVS, antenna                      pass
=====================================  ================================

Sign-off slack by mode and corner (ns), each entry setup / hold, as the
sign-off command's figures give them:

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +0.252 / +0.333    +2.219 / +0.213    +2.909 / +0.122
mbist      +0.252 / +0.333    +2.219 / +0.213    +2.909 / +0.122
shift      +17.053 / +0.333   +18.219 / +0.213   +18.909 / +0.122
capture    +7.053 / +0.333    +8.219 / +0.213    +8.909 / +0.122
=========  =================  =================  =================

The worst setup path at the slow corner is +0.252 ns, against +0.292 ns in
run 05. With the partition's directed tests in the bench, sign-off reads
100% of lines and branches, and 29 of 30 mutants (19 of 20 in control
logic) caught; the top-level testbench alone catches 24 and 17.
