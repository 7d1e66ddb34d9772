ECO 1: STATUS.MBIST_FAIL, release 1.1
=====================================

Release 1.1 adds bit 10 of STATUS, MBIST_FAIL, which is high while any of
the 24 fail flags of the MBIST controller is set (interface document,
Register port and TAP). The change was made as a functional ECO on the
routed database of the 1.0 top level. The 1.0 RTL and scripts are
unchanged, so ``make`` still rebuilds the 1.0 database exactly. The RTL and
testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``,
which ``make eco1-sources`` applies to a copy in ``build/eco1/src``. The
partition is untouched, and its 1.0 database, netlist and views serve
again. Unless a run is named, the figures come from the working build's
sign-off run of ``signoff/criffel_lrc_eco1.toml`` (``runs/signoff_05.rst``
gives the run from a clean checkout).

Plan
----

In the 1.0 netlist, read data bit 10 (``u_reg_file.xfer_rdata[10]``) is
loaded from one AOI gate that ORs the ROW_COUNT, ROW_CYCLES and CONFIG terms
of that bit. Its C1 input carries the CONFIG term. The STATUS address
decode, already gated by a read, is the net that the synthesis ANDed with
the inverted write flag for the other STATUS bits. The patch therefore
needs no register and no change to the scan chains or the clock tree:

==============================  ==========================================
cells                           function
==============================  ==========================================
6 x ``sg13g2_nor4_1``           NOR of each group of four neighbouring
                                fail flags
2 x ``sg13g2_nand3_1``          OR of each half
1 x ``sg13g2_or2_1``            OR of the 24 flags
1 x ``sg13g2_a21o_1``           the STATUS read select AND the OR, ORed
                                with the CONFIG term into C1
==============================  ==========================================

The stage (``flow/criffel_lrc/eco1.tcl``, run by ``make eco``) reads the
1.0 ``6_final.odb``, finds the gate, the CONFIG term and the read select by
query and stops if any of them is not found exactly once. It removes the
fillers, locks every placed cell, places the ten gates, rewires the C1 pin,
destroys the wires of the 26 nets whose pins changed and routes them and
the ten new nets incrementally. It then extracts the routed layout with the
kit's rules, runs the timing ECO of the 1.0 route step (nothing to repair),
checks antennas (none), refills and writes the database, from which the
flow's final report and GDS steps run as a variant of the top.

The plan allowed for 10 cells added, none removed or moved, and 36 nets
rerouted (24 flags, the read select, the CONFIG term and 10 new nets). These
are the configuration's goals.

Attempts
--------

The first layout ANDed the OR with the bare STATUS decode. Sign-off's equiv
check failed on ``u_reg_file.xfer_rdata[10]``: on a write to STATUS with a
flag set the register loaded 1, where the RTL loads 0 for every write. The
select was changed to the decode already ANDed with the inverted write flag,
which the netlist holds for the other STATUS bits. Equivalence then passed.

The gates were first placed at the centre of their inputs and legalized by
the detailed placer. The router then moved the wires of three neighbouring
nets (``_10169_``, ``_18024_``, ``_18550_``) whose Metal2 crossed the new
cells' pins, and the frozen check counted 39 nets rerouted against the
planned 36. ``scripts/eco_sites.py`` now places each gate in the nearest
free span of the 1.0 DEF (its filler cells) that no Metal2 wire or supply
via crosses. The router then found no violation in its first pass and
touched only the 36 planned nets; the farthest gate lies 22 um from its
target.

Frozen figures
--------------

The ``[frozen]`` start is the 1.0 top's final DEF, since sign-off's OpenROAD
cannot read the router's newer database format (schema 0.139 against its
0.129).

=================  ======  ====
figure             goal    run
=================  ======  ====
cells_added        10      10
cells_removed      0       0
cells_resized      (none)  0
cells_moved        0       0
nets_rerouted      36      36
=================  ======  ====

Ports, pins, pin order, outline, clock tree and placement show no change.

Before and after
----------------

Sign-off's worst slack in ns, the top by the partition's 1.0 views:

========  ======  ==================  ==================
mode      corner  1.0 setup / hold    1.1 setup / hold
========  ======  ==================  ==================
func      slow    +1.152 / +0.200     +1.152 / +0.200
func      typ     +2.522 / +0.100     +2.522 / +0.100
func      fast    +3.236 / +0.050     +3.236 / +0.050
mbist     slow    +1.152 / +0.200     +1.152 / +0.200
mbist     fast    +3.236 / +0.050     +3.236 / +0.050
shift     slow    +7.306 / +0.200     +7.276 / +0.200
shift     fast    +7.735 / +0.050     +7.723 / +0.050
capture   slow    +7.261 / +0.200     +7.261 / +0.200
capture   fast    +7.735 / +0.050     +7.723 / +0.050
========  ======  ==================  ==================

The worst shift and capture paths, which lost up to 0.030 ns, run from the
fail-flag registers to the TAP's status synchronizers, timed in the test
modes where every clock has one period. Each flag now drives one more gate.
The new read path has 4.63 ns of setup slack at the slow corner (the
stage's own timing on extracted wires).

======================================  ===============  ===============
figure                                  1.0              1.1
======================================  ===============  ===============
top cells, synthesized                  26,384           26,439 (patched
                                                         RTL)
top cells, placed                       32,544           32,554
top cell area                           596,495 um2      596,600 um2
hold buffers, top (share of area)       15 (0.04%)       15 (0.04%)
flat setup / hold                       +0.243 / +0.052  +0.243 / +0.052
flat skew, slow / fast                  0.554 / 0.228    0.554 / 0.228
boundary registers, slow / fast         0.160 / 0.067    0.160 / 0.067
power at the workload                   198.8 mW         198.8 mW
IR drop at the workload                 0.841%           0.841%
IR drop, shift, 1.25 x power            0.747%           0.747%
IR drop, MBIST, 1.25 x power            1.167%           1.167%
wire length                             2,706,940 um     2,707,845 um
router violations, DRC                  0, 0             0, 0
======================================  ===============  ===============

Flat timing, the hold-buffer share and the drop runs are the project's own
scripts on the ECO database (``make eco1-checks``). The partition's figures
are those of release 1.0.

Tests
-----

* Equivalence, golden x free: the ECO netlist against the patched RTL
  resynthesized (``make eco1-equiv``) and against the patched RTL (``make
  eco1-rtl-equiv``) are both EQUIVALENT. The RTL proof against the 1.0
  netlist reports NOT-EQUIVALENT, and the resynthesized netlist against the
  1.0 netlist is INCONCLUSIVE, which also fails the target.
* The top-level testbench's test ``mbist_status`` (in ``eco/tb.patch``)
  runs twice in the ECO configuration's bench and gate simulation: without
  a fault and with a stuck bit in stripe 1's left candidate bank 0.
* On the ECO's final netlist: the scan shift through all 40 chains passes;
  March C- through the TAP passes; the fault run shows flag word 0x000040
  with pass 0 and STATUS[10] 1 (``make eco1-mbist-sim eco1-mbist-fault``);
  the 14 netlist fault runs of 1.0 pass again.

Spare cells
-----------

Release 1.0 has no spare cells in its base layers, so this ECO placed new
cells and could not be made in metal alone. A metal-only version would have
needed at least the ten gates above, of four types, within about 20 um of
the fail flags and of the register file's read path.
