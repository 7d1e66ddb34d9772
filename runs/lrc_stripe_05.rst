lrc_stripe run 05: the layout handed to the top
===============================================

Run 05 adds the port-buffer and antenna fixes of run 04. Sign-off then read a
clock slew of 146 ps (limit 150 ps at the typical corner) on a lockup latch
added after the tree, placed beside its source flop 270 um from the leaf
buffer that clocks it. Such latches are now placed beside the driver of their
clock net, and the worst clock slew fell to 78 ps. The figures below are from
that layout, rebuilt from the saved databases.

=====================================  ================================
figure                                 value
=====================================  ================================
cells, synthesized                     19,823 (5,613 registers)
standard-cell area, synthesized        410,369 um2
placed cells, final                    25,430
standard-cell area, final              545,596 um2
utilization of the free core           82% (62% synthesized)
outline                                1,296.00 x 952.56 um
lockup latches                         77 (42 before the tree)
chain lengths                          701 to 702 flops, 8 chains
clock latency, slow                    1.40 ns
clock skew (sign-off)                  0.19 ns
global route overflow                  0 (first pass 4,192 tracks)
router violations                      0
IR drop at the workload                0.139% (limit 0.32%)
power at the workload                  39.9 mW
DRC, LVS, antenna                      pass
=====================================  ================================

Sign-off slack by mode and corner (ns):

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +0.292 / +0.261    +2.186 / +0.182    +2.870 / +0.122
mbist      +0.292 / +0.261    +2.186 / +0.182    +2.870 / +0.122
shift      +17.020 / +0.261   +18.186 / +0.182   +18.870 / +0.122
capture    +7.020 / +0.261    +8.186 / +0.182    +8.870 / +0.122
=========  =================  =================  =================

Each entry is setup / hold. The flow's own final report gives +0.324 ns of
setup and +0.010 ns of hold, the latter with the extra 0.15 ns of hold
uncertainty at the memories' clock pins.

The final netlist was proved equal to the synthesized one with ``scan_en``
held low, in mode settled with free registers and without the glitch rule.
Sign-off still fails its ``sdc`` group, since the sign-off configuration
gives no ``[[timing.port]]`` entries for the port budgets. Not run: the bench,
gate simulation, coverage, mutants and the RTL and structure checks, which
belong to the RTL and its bench.
