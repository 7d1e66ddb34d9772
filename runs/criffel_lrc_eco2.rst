ECO 2: STATUS.LINE_OVERRUN, release 2.1
=======================================

Release 2.1 adds bit 11 of STATUS, LINE_OVERRUN, a sticky flag set when a
row completes whose ROW_CYCLES value exceeds 3,700, and reads ID 0x21
(interface document, Registers). It is a metal-only ECO on the routed 2.0
top, through the top's spare modules: no cell is added, moved or removed,
and the partition is not touched. The 2.0 RTL and scripts are unchanged,
and ``make`` rebuilds the 2.0 databases from them; the RTL and bench changes
are ``eco/rtl.patch`` and ``eco/tb.patch``, applied by ``make eco2-sources``
to a copy in ``build/eco2/src``. Unless a run is named, the figures come
from the clean checkout's run of commit ``a75c48d`` (Sign-off 08).

Plan
----

The flag is one flop, loaded with (row completes and count >= 3,701) or
(flag and not cleared), where a clear is a STATUS write with bit 11 set;
the count saturates, so one compare at the row's end covers every row. The
compare takes nine gates, the next state four, and read data bit 11 two:
an AND of the STATUS decode with the inverted write flag, and an AO21 that
ORs the flag's term into the C1 pin of the AOI221 that already carries the
CONFIG term of that bit. The stage picks for each gate the nearest free
spare cell of its kind to what it reads:

============  ==================  ===============  ======================================
gate          cell                kind             inputs
============  ==================  ===============  ======================================
count_low2    spare59_or2         OR2              c1, c0
count_low4    spare59_aoi221      AOI221           c2, count_low2, c3
count_mid3    spare59_nand3       NAND3            c6, c5, c4
count_low7    spare59_nor2a       NOR2             count_mid3, count_low4
count_low9    spare59_nor4        NOR4             c8, c7, count_low7
count_high3   spare46_nand3       NAND3            c11, c10, c9
count_low12   spare46_or2         OR2              count_high3, count_low9
count_top4    spare46_nor4        NOR4             c15, c14, c13, c12
count_long    spare46_nand2a      NAND2            count_top4, count_low12
flag_set      spare46_and2        AND2             row end, count_long
flag_write    spare47_nand3       NAND3            pending, access_we, access_wdata[5]
flag_next_n   spare47_aoi221      AOI221           flag, flag_write; flag, STATUS
                                                   decode inverted; flag_set
flag_next     spare47_inv0        INV              flag_next_n
flag          spare47_flop        DFF with reset   flag_next; clknet_leaf_167_core_clk;
                                                   core reset net10518
read_select   spare47_and2        AND2             STATUS decode, access_we inverted
read_term     spare47_ao21        AO21             read_select, flag, CONFIG term
============  ==================  ===============  ======================================

The plan set the configuration's goals before the run: cells added,
removed and moved 0, and nets rerouted at most the 55 nets that the stage
changes (the 16 counter bits, 10 other existing nets that gain a pin, the
clock leaf and the reset net, 16 new nets, 11 tie nets that lose inputs,
the CONFIG term and ID[0] with its open partner net).

Attempts
--------

The first layout took each input from the net named in the RTL. Sign-off's
electrical check failed on three pins, each with 9 loads against the kit's
fanout limit of 8: the row's end (``_38796_/Y``), the register file's
pending flag and the reset net (``rebuffer10527/X``). The stage now takes a
signal from the nearest net of the same polarity in its buffer tree that has
room for one load (``_18192_``, ``net10943``, ``net10518``), and the check
passed.

The changed nets are routed in a scratch session from the patched DEF, in
which all 32,701 other nets are special with their present shapes. A first
version routed every changed net whole. Two of them, ID[0] and
``u_seam.cycle_counter[7]``, had Metal5 segments in 2.0, so Metal5 would
have changed. A net that only gains a pin now keeps its wiring, held the
same way, and the router lays a branch from the new pin to a window of 1.2
um cut from a straight stretch of that wiring on Metal2 to Metal4, clear of
the net's vias and 0.5 um from other nets. The window's first choice for
ID[0], a Metal3 stretch 0.22 um below ID[1]'s wire, left one short that the
router could not clear; with the clearance the window went to the Metal4
stretch 8 um away, and the branch routed clean. 24 nets got branches; 31
(the new ones, the tie nets, the CONFIG term, the open partner of ID[0],
and two short nets with no straight stretch) were routed whole below Metal5.
ID[0] also loses the via on the tie-low cell's pin; its stub of Metal2 and
Metal3 above that cell stays, unconnected to the cell.

The router reports each window's two ends as shorts between the net and the
held copy of its wiring, 48 for 24 windows; they are one net after the
splice. ``scripts/def_splice.py`` accepts exactly two such shorts a window
and no other violation, and ``make eco2-splice-control`` shows it refuse a
report with one more short and a via to drop on a net routed whole.

::

    eco: 16 spare cells used, 55 nets to route
    eco route: 32701 nets held, 55 changed, 24 anchors
    Total wire length = 2533 um  (Metal2 354, Metal3 1605, Metal4 573, Metal5 0)
    def_splice: 55 nets, 24 with a branch on their old wiring, 31 routed whole, 1 vias dropped, 24 anchors
    eco final: 0 antenna violations
    revision: ID low byte 0x21, IDCODE version 0x2, 12 pairs

Results
-------

Sign-off's frozen check (start: the 2.0 top's final DEF) kept ports, pins,
pin order, outline, base layers and the clock tree, with the flop as the one
new sink, and found Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
unchanged. Cells added, removed, resized and moved 0; nets rerouted 54 of
the 55 planned (the open partner of ID[0] has no wiring).

The layer-by-layer comparison of the 2.0 and 2.1 GDS (``make eco2-masks``):

=========  ======================================================
layer      differs
=========  ======================================================
Metal1     top cell, through Via1 instances
Via1       top cell
Metal2     top cell
Via2       top cell
Metal3     top cell
Via3       top cell
Metal4     top cell
=========  ======================================================

The 34 other layers, base layers and Via4 to TopMetal2 included, are the
same, and so are the 370 other cells, ``lrc_stripe`` among them. The
partition's GDS in the 2.1 merge is the file that the 2.0 build wrote, byte
for byte. Across two builds the partition's GDS differs only in the dates
that GDS records, and the comparison finds no shape that differs.

=============================  ================  ================
figure                         2.0               2.1
=============================  ================  ================
sign-off setup, slow func      +0.591 ns         +0.591 ns
sign-off hold, fast func       +0.060 ns         +0.060 ns
sign-off setup, slow capture   +3.552 ns         +3.552 ns
flat setup / hold              +0.285 / +0.061   +0.285 / +0.061
flat capture setup, slow       +3.481 ns         +3.411 ns
flat skew, slow                0.626 ns          0.626 ns
boundary spread, slow          0.185 ns          0.185 ns
hold buffers                   0.00%             0.00%
drop in MBIST, VSS             1.267%            1.267%
registers                      5,765             5,766
wire length                    2,733,787 um      2,735,701 um
vias                           335,688           335,806
stuck-at coverage (top, all)   100.00%, 98.92%   100.00%, 98.92%
patterns                       2,760             2,758
=============================  ================  ================

Every sign-off slack in the four modes at the three corners is the same to
the picosecond. The drop is the project's mode run at 1.25 times the load
(``make eco2-ir-modes``). The flat capture slack moved because the port
budget's reference register, the one at the mean clock arrival, changed
with the new sink (Sign-off 08); the path and its arrival are those of 2.0.

The equivalence of the ECO's netlist with the patched RTL passed in
sign-off (``equiv``, ``rtl``) and in ``make eco2-rtl-equiv`` (832 points,
registers 5,788 in the RTL and 5,775 in the netlist, free, with the 16 used
spare cells kept and the unused ones stripped). On the ECO's netlist the
scan shift passed through all 40 chains, and the bench's overrun, mbist,
mbist_status and STATUS[10] fault runs passed (``make eco2-netlist-sim``,
140 s).

The pattern run on the 2.1 netlists used the 1.2 generator, model and
classes with the used-spares list: 2,758 patterns, partition 98.59%, top
100.00%, both 98.92%; the used cells' 124 faults count in the top: 4
detected, 3 tied, 115 blocked by the flag's flop, a non-scan X source in
capture, and 2 redundant. The report lists them one by one. All 2,758
patterns passed in the event-driven simulator.

Not run or not judged
---------------------

The set-wins-over-clear rule is checked at the ports only as a consistent
outcome of a sweep; the same-cycle case is confirmed by a probe in RTL runs
alone, and a netlist where the clear wins would pass the netlist run. No
sign-off mutant fell on the new logic in its draw; nine hand-made faulty
copies of the patched RTL (threshold, clear priority, clear bit, reset,
saturation) each failed the overrun run. Density and fill were not run, as
in 2.0.
