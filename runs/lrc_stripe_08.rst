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

Filled in from the sign-off run below.
