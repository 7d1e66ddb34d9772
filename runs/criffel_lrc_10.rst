criffel_lrc run 10: the 2.0 top level
=====================================

Run 10 is the top level of release 2.0, built again from the RTL of commit
``02a7868`` (frozen) on the views of partition run ``lrc_stripe_07``: the
revision pairs, ``STATUS.MBIST_FAIL`` in the register file, the clock gates
on ``scan_en`` and the spare modules. The layout settings are those of run
09, with the spare modules placed after the first global placement and the
revision pairs placed side by side in the spine and fixed before placement.
The die, the partition columns and the 39.90 um channel are unchanged; the
taller partitions leave the bands 26.46 um lower (160.86 and 161.28 um).
The layout was first built in the working build at commit ``b531ae7``, and
the clean checkout of ``runs/signoff_07.rst`` built it again with a
byte-identical final DEF. The figures are the sign-off command's and the flat
timing's.

=====================================  ================================
figure                                 value
=====================================  ================================
cells, synthesized                     26,386 (5,765 registers)
top's own cell area, synthesized       463,799 um2, 41.1% of its rows
placed cells, final                    34,553, and 833 antenna diodes
top's own cell area, final             618,745 um2, 54.8% of its rows
chain lengths                          707 to 708 flops, 8 chains; 40
                                       chains of 704 to 708 with the
                                       partitions'
lockup latches                         457 on all 40 chains
clock latency, slow                    2.37 ns
clock slew, worst                      59 ps
clock skew (sign-off), port skew       0.376 ns, 0.046 ns
hold buffers                           none
global route overflow                  9,230 in the final report
router violations                      0
wire length                            2,733,787 um
IR drop at the workload                0.908% (limit 1.28%)
power at the workload                  204.7 mW
DRC (extra rules on), LVS, antenna     pass
=====================================  ================================

The global route's overflow, 4,579 on Metal2 and 4,624 on Metal4, lies in
the gcells along the partitions' edges that face the spine, where their pins
are and where the partition's obstruction covers part of each gcell. Run 09
had 7,669 there. Detailed routing finished with no violation, and the
sign-off's routing check passes.

Sign-off slack by mode and corner (ns), the top by the partition's views,
each entry setup / hold, from the clean checkout's sign-off (with the shift
clock rising at 24 ns):

=========  =================  =================  =================
mode       slow               typ                fast
=========  =================  =================  =================
func       +0.591 / +0.223    +2.427 / +0.123    +3.103 / +0.060
mbist      +0.591 / +0.223    +2.427 / +0.123    +3.103 / +0.060
shift      +7.189 / +0.223    +7.522 / +0.123    +7.694 / +0.060
capture    +3.552 / +0.223    +5.716 / +0.123    +6.951 / +0.060
=========  =================  =================  =================

The working build, with the shift clock rising at 27 ns, read the same
figures in every mode; its sign-off failed only the sdc check (the scan
ports' 13 ns against the specification's 16 ns in shift), which led to the
change of ``constraints/tester.tcl``, and the levels check, since the
partition's run had not yet renewed its record.

Flat timing
-----------

``make criffel_lrc-flat-timing`` times both levels' final netlists together
with each level's extracted parasitics:

===============================  =========================================
figure                           value
===============================  =========================================
setup, slow, func and mbist      +0.285 ns
hold, fast, every mode           +0.061 ns (+0.223 ns slow)
core_clk skew                    0.626 ns slow, 0.247 ns fast (limit 0.8)
boundary spread, worst edge      0.185 ns slow (u_stripe2), 0.118 ns fast
                                 (limit 0.2)
scan_en into shift, slow         rise, +22.435 ns
scan_en into capture, slow       fall through the settle cycle, +52.949 ns
===============================  =========================================

The figures are those of the clean checkout, with the shift clock rising
at 24 ns; with the earlier clock at 27 ns the rise had +25.435 ns. A first
version of the check printed these slacks a billion times too large,
because the path's slack was converted to ns twice; it passed them. The
check now fails any scan_en slack beyond the settle and capture cycles, and
was seen to fail on those logs.

Spare modules and revision
--------------------------

110 modules of 16 cells with their tie cells, 2,310 cells and 25,547 um2,
in the spine and the bands; the largest distance from a logic cell to a
module is 85.7 um. The twelve revision pairs stand side by side in the
spine and read ID low byte 0x20 and IDCODE version 2
(``scripts/revision_report.py`` at finish). Both are listed in the
integration notes.
