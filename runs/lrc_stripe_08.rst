lrc_stripe run 08: the 3.0 partition
====================================

Run 08 is the partition of release 3.0, built again from the RTL with the
solver's clock gates and suppressed accesses, the port registers, the front
end's sequencing and the SRAM wrappers' read-data registers behind gates
(design specification, Power recovery). Its settings are those of run 07
with four changes: the scan stitch takes a chain's last flop from the
closest chain that has one (``f2ba109``), the port registers are held to a
window of 0.08 ns after the tree and the lockup stage adds a leaf buffer
where a branch has no room (``runs/clock_tree_01.rst``), and the outline is
held at that of 2.0 (``34d143f``). The figures are those of the clean
checkout in ``runs/signoff_10.rst``, whose final DEF equals the working
build's.

Attempts
--------

==========  ====================================  ==========================================
attempt     change                                outcome
==========  ====================================  ==========================================
a1          solver and partition gates            slack +0.329 ns slow, hold +0.063 ns fast
            (``411e3eb``)                         (flow); own power 30.45 mW
a2          suppressed partner reads, silent      stopped at placement: ``scan: chain 4 has
            left writes (``d0294d4``)             no flop to end on``; chains 3 to 5 held no
                                                  reset flop clocked from ``core_clk``
a2          the stitch searches every chain       slack +0.316 ns, hold +0.036 ns; own power
            (``f2ba109``)                         28.66 mW
a4          port window, lockup leaves            port registers 0.087 ns after one delay
            (``28ee789``)                         buffer; outline 956.34 um tall
final       outline of 2.0 (``34d143f``)          port registers 1.487 to 1.562 ns slow,
                                                  0.075 ns, two delay buffers and five
                                                  resized leaves; 17 lockups added at the
                                                  tree, no leaf buffer needed
==========  ====================================  ==========================================

The outline had followed the synthesized area, which the gates and the
solver's simpler enables took from 20,437 to 18,312 cells, so attempt a4
came out 22.68 um shorter and took the top's die with it. The height is now
fixed at 979.02 um, and the make include stops the layout if the cells
would need more at 62% (with the height set to 900 um it stops with
``outline: the cells need a height of 956.34 um at 62%``).

Figures
-------

=====================================  ================================
figure                                 run 08 (run 07)
=====================================  ================================
cells, synthesized                     18,312 (20,437), 5,645 registers
placed cells, final                    25,684 (27,465)
standard-cell area, final              555,370 um2 (572,527 um2)
outline                                1,296.00 x 979.02 um, as 2.0
clock gates                            49 (16)
lockup latches                         143 (112), none within a branch
chain lengths                          705 to 706 flops, 8 chains
clock latency, slow                    1.43 ns (1.44 ns)
clock slew, worst                      128 ps (75 ps)
clock skew (sign-off), port skew       0.796 ns, 0.080 ns (0.513 ns,
                                       0.103 ns)
hold buffers                           319, 0.59% of cell area (164,
                                       0.31%)
router violations                      0
wire length                            1,503,499 um (1,563,599 um)
IR drop at the workload                0.053% (0.104%)
power at the workload                  28.3 mW (41.4 mW)
DRC (extra rules on), LVS, antenna     pass
=====================================  ================================

Sign-off slack by mode and corner (ns), each entry setup / hold:

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +0.397 / +0.206    +2.368 / +0.153    +2.982 / +0.115
mbist      +0.397 / +0.206    +2.368 / +0.153    +2.982 / +0.115
shift      +17.253 / +0.206   +18.368 / +0.153   +18.982 / +0.105
capture    +7.253 / +0.206    +8.368 / +0.153    +8.982 / +0.105
=========  =================  =================  =================

The sign-off's clock skew figure spans every register, the gated branches'
included, and is not held to a limit. The sign-off holds the 821 port
registers to 0.5 ns about their mean, and they lie within 0.080 ns of it
at the slow corner.
