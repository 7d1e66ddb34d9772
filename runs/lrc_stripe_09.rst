lrc_stripe run 09: the partition at 62%
=======================================

Run 09 is the partition of main after release 3.0. Against run 08 its
outline again follows the synthesized cells and spares at 62%
(``d4309f8``), the port-register window takes no delay that passes the
latest port register (``5c2169e``), and every clock gate is open while the
reset is asserted (``8259a03``, with its assertion in ``d2d302c``). The
scan stitch's rule for synchronizer first stages (``6d103f1``) changed
nothing in this partition. All layouts were built with 8 threads. The
figures are those of the clean checkout in ``runs/signoff_11.rst``, whose
final DEF equals the working build's (SHA-1 ``0396643c...``).

Attempts
--------

==========  ====================================  ==========================================
attempt     change                                outcome
==========  ====================================  ==========================================
a1          outline from the cells at 62%         956.34 um tall, 61.98% at the start (62.44%
            (``d4309f8``)                         a row shorter); flow slack +0.32 ns slow,
                                                  hold +0.06 ns; port registers 0.077 ns
                                                  after the window
a2          window without overshoot              port registers 1.658 to 1.735 ns (0.077
            (``5c2169e``)                         ns), two delay buffers; flow slack +0.31
                                                  ns; layout unchanged by ``6d103f1``
final       gates open in reset (``8259a03``,     401,569 um2 synthesized, one row taller:
            ``d2d302c``)                          960.12 um, 61.57% at the start (62.03% a
                                                  row shorter); port registers 1.855 to
                                                  1.935 ns (0.080 ns), one delay buffer
                                                  and one resized leaf; flow slack +0.30 ns
==========  ====================================  ==========================================

Outline
-------

The floorplan check reads the outline and macros from the floorplan DEF,
the synthesized area from synthesis and the spare area from the flow's
settings::

    floorplan: starting utilization 61.57% (401569 um2 of cells and 12541 um2 of spares over 672539 um2; 62.03% with one row less)
    floorplan: die 1296.00 x 960.12 um, 6 macros, 325 signal pins, 2463 metal5 straps: pass

Its control, ``make lrc_stripe-floorplan-control`` (in CI), gives the
check 4% less cell area and sees it fail::

    lrc_stripe-floorplan-control: FAIL starting utilization 59.19% is more than a row under 62% (59.62% with one row less)

At the 979.02 um of run 08 the cells and spares of a1 stood at 59.4% of
the 697,034 um2 beside the macros. The spare grid gives 54 modules at this
outline as at the last, so the spare area in the settings holds. The
gates' reset term added 284 um2 of cells, which took the outline one row
past a1's.

Figures
-------

=====================================  ================================
figure                                 run 09 (run 08)
=====================================  ================================
cells, synthesized                     18,329 (18,312), 5,645 registers
outline                                1,296.00 x 960.12 um (1,296.00
                                       x 979.02 um)
starting utilization                   61.57% (59.4%)
placed cells, final                    25,661 (25,684)
standard-cell area, final              559,575 um2 (555,370 um2)
lockup latches                         147 (143), 22 of them added
                                       after the tree
chain lengths                          705 to 706 flops, 8 chains
clock latency, slow                    1.72 ns (1.43 ns)
clock slew, worst                      119 ps (128 ps)
clock skew (sign-off), port skew       0.763 ns, 0.096 ns (0.796 ns,
                                       0.080 ns)
hold buffers                           255, 0.46% of cell area (319,
                                       0.59%)
global route                           one gcell edge over its derated
                                       capacity (one)
router violations                      0
wire length                            1,537,774 um (1,503,499 um)
IR drop at the workload                0.078% (0.053%)
power at the workload                  29.12 mW (28.28 mW)
DRC (extra rules on), LVS, antenna     pass
=====================================  ================================

Sign-off slack by mode and corner (ns), each entry setup / hold:

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +0.249 / +0.176    +2.086 / +0.138    +2.829 / +0.106
mbist      +0.249 / +0.176    +2.086 / +0.138    +2.829 / +0.106
shift      +16.801 / +0.176   +18.086 / +0.138   +18.829 / +0.106
capture    +6.801 / +0.176    +8.086 / +0.138    +8.829 / +0.106
=========  =================  =================  =================

The worst setup path at the slow corner runs from a right candidate bank's
read data, as in run 08; at the typical and fast corners the worst is the
reset's new path to the front end's sequence gate, with over 2 ns to spare.
