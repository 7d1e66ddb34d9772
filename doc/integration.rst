Integration notes
=================

Criffel-LRC is the stereo left-right consistency and occlusion solver of the
broadcast stereo chip, built in IHP SG13G2 with ``core_clk`` at 125 MHz. It
is delivered as one hardened block, ``criffel_lrc``, that contains four
placed and routed copies of the partition ``lrc_stripe`` (1,296.00 x
960.12 um, six SRAMs each) in a 2 x 2 grid. The top's own logic is placed in
the north-south spine between the two partition columns and in bands north
and south of the partition rows. The chip sees only the top's ports, which
are defined in the interface document, Top-level ports.

Releases
--------

===========  ===========================================================
release      change
===========  ===========================================================
1.0 (v1.0)   first release
1.1 (v1.1)   ``STATUS.MBIST_FAIL`` (bit 10), made by a functional ECO on
             the routed 1.0 top level
1.2 (v1.2)   stuck-at scan test patterns for the 1.1 netlists, in STIL
2.0 (v2.0)   new base of both levels from the RTL: observe registers at
             the SRAMs, read-side control in test mode, clock gates'
             test enable on ``scan_en``, a metal-programmable revision,
             spare cells, ``STATUS.MBIST_FAIL`` in the RTL
2.1 (v2.1)   ``STATUS.LINE_OVERRUN`` (bit 11) and ID 0x21, made by a
             metal-only ECO on the routed 2.0 top through its spare
             modules
3.0 base     not released: the 2.1 function in the RTL, the top built
             again from it, ID 0x30 and IDCODE version 3; the base of
             the 3.0 power work
3.0 (v3.0)   new base of both levels from the RTL with the power
             recovery: clock gates on the top's register banks, the
             solver, the partition's port registers and the SRAM
             wrappers' read-data registers; no dropped partner read and
             no silent left-map write
main after   not tagged; ID and IDCODE as 3.0. An MBIST start is refused
v3.0         when a census word is taken at its edge, the partition is
             960.12 um tall (its cells at 62%), and both levels are built
             again, so every view is new
===========  ===========================================================

Release 3.0 keeps the function, ports, registers, pin sides, outline,
clocks, modes, macros, ID (0x4C524330) and IDCODE (0x34C52001) of the 3.0
base, and lowers the chip's power in the workload run from 206.9 to
126.9 mW, in the paced run from 190.8 to 109.9 mW and idle from 116.9 to
24.3 mW (Power run 02). Both levels are built again from the RTL, so every
view is new. An integrator of 2.x must take these changes:

==========================  ===============================================
item                        change from 2.x
==========================  ===============================================
ID and IDCODE               0x4C524330 and 0x34C52001, with
                            ``STATUS.LINE_OVERRUN`` as in 2.1
all views                   GDS, LEF, Liberty, netlists, SPEF and scan
                            definitions of both levels are new; every cell
                            may have moved; the top's outline is that of
                            2.0, and the partition's is 979.02 um tall in
                            v3.0 and 960.12 um in main after it
pins                        the same sides and layers; the control pins on
                            the south edge (``core_clk``, ``core_rst_n``,
                            ``scan_en``, ``test_mode`` and the TAP) moved
                            along it (generated table in Pins)
power                       lower in every mode (Power); the grid and its
                            taps are unchanged
clock latency at the pins   the top's registers mostly sit behind clock
                            gates, which move the clock arrival that the
                            port budgets count from; the Liberty views and
                            hand-off constraints carry the new latencies
scan chains                 new lengths and order, more lockup latches
                            between the gated branches; chain count and
                            ports unchanged
pattern set                 new, made on the 3.0 netlists; the sets of
                            2.x fail on 3.0
test protocol               unchanged; every new clock gate is open in
                            shift and follows its functional enable in
                            capture
spare cells                 placed again; listed in Spare cells and
                            revision
==========================  ===============================================

The 3.0 base is not a release and carries no tag. Against 2.1 it changes
no port, register, pin, outline, clock, mode or macro, and the partition's
views and GDS are those of 2.0. ``STATUS.LINE_OVERRUN`` keeps its 2.1
rule, but it is now a scan flop of the register file and two gates of the
seam resolver, so production test covers it. ID reads 0x4C524330 and
IDCODE 0x34C52001. The top was built again from the RTL, so its GDS,
netlist, SPEF, Liberty views, scan definitions, spare table and pattern
set are new, and the top's grid joins the Metal1 rails to the TopMetal1
straps through two-cut stacks (``runs/criffel_lrc_11.rst``). No spare cell
is used.


Release 2.1 changes the top's metal and nothing else. An integrator of 2.0
sees two changes at the ports: STATUS bit 11, ``LINE_OVERRUN``, and ID
0x4C524321 (IDCODE stays 0x24C52001). The partition's GDS, LEF, Liberty
views, netlist and SPEF are those of 2.0. The top's LEF has the same pins,
outline and blockages; its GDS, netlist, SPEF, Liberty views, scan
definitions and pattern set are new. The cells and their places, the scan
chains and the clock tree are those of 2.0, except that one spare flop is a
new sink of ``clknet_leaf_167_core_clk``.

==========================  ===============================================
item                        change from 2.0
==========================  ===============================================
STATUS[11]                  ``LINE_OVERRUN``, sticky, write 1 to clear; a
                            row completed with ROW_CYCLES over 3,700
                            (interface, Registers); 0 in 2.0
ID and IDCODE               ID reads 0x4C524321; IDCODE unchanged
masks                       Metal1, Via1, Metal2, Via2, Metal3, Via3 and
                            Metal4 of the top cell; Via4, Metal5, TopVia1,
                            TopMetal1, TopVia2, TopMetal2, the base layers
                            and every other cell, ``lrc_stripe`` included,
                            are those of 2.0
spare cells                 16 cells of modules spare59, spare46 and
                            spare47 used (listed in the spare table), 2,294
                            cells of 110 modules left, 107 modules untouched
nets                        55 changed, 54 of them rewired in metal; 24 keep
                            their 2.0 wiring and gain a branch
timing, power, drop         compared with 2.0 in ``runs/criffel_lrc_eco2.rst``
pattern set                 new, made on the 2.1 netlists; the 2.0 set
                            was not run on 2.1 and is not for it
==========================  ===============================================

Release 2.0 keeps the function of release 1.1, the ports, pin sides,
clocks, modes, macros and the die of 3,015.84 x 2,320.08 um. An integrator
of a 1.x release must take these changes:

===============================  ===========================================
item                             change from 1.x
===============================  ===========================================
ID and IDCODE                    read 0x4C524320 and 0x24C52001; the low
                                 byte of ID and IDCODE's version field name
                                 the release (interface, Registers)
all views                        GDS, LEF, Liberty, netlists, SPEF and scan
                                 definitions are new; every cell may have
                                 moved
partition outline                1,296.00 x 979.02 um, seven rows
                                 (26.46 um) taller; the bands north and
                                 south of the partitions shrink by as much
                                 (160.86 and 161.28 um)
scan chains                      new lengths and order, observe flops
                                 included; chain count and ports unchanged
pattern set                      new, made on the 2.0 netlists; a 1.x
                                 pattern set fails on 2.0
test protocol                    unchanged, except that the clock gates
                                 follow their functional enables in capture
spare cells                      listed by instance name in Spare cells
                                 and revision, for a metal-only change
===============================  ===========================================

Release 1.2 changes no layout, netlist or view of release 1.1. It adds the
stuck-at pattern set of the production test (see Stuck-at patterns), which
``make handoff`` writes as ``criffel_lrc/criffel_lrc_patterns.stil`` with
its pattern count and test time in the manifest.

Release 1.1 adds ten gates to the top's own logic and reroutes 36 of its
nets. Its ports, pins, outline, clock tree, scan chains and the placement of
every 1.0 cell other than fill are those of 1.0, and the partition's views are the 1.0
views. The top's GDS, netlist, SPEF and timing views of 1.1 replace those of
1.0, and its slack, power and drop figures are unchanged except the worst
shift and capture setup slack, which is 0.030 ns lower
(``runs/criffel_lrc_eco1.rst``). ID and IDCODE are the same in both
releases, so software cannot tell them apart by a register. In 1.0 bit 10
always reads 0, so software that may meet either release takes the MBIST
outcome from the TAP's ``MBIST_STATUS``.

Placement
---------

The outline is 3,015.84 x 2,320.08 um (6.997 mm2), with its origin at the
lower-left corner. The block is placed R0. Census pins are on the west edge,
map pins on the east edge, and the register port, clock, reset, TAP, test
and scan pins on the south edge, at the south end of the spine. The block's
routing layers keep their directions (Metal2 and Metal4 vertical, Metal3 and
Metal5 horizontal) only at R0 and its mirrors, and a mirror moves the pin
sides with it.

The project sets no halo. The block's cells stay at least 7.56 um (two rows)
inside the outline. Only the signal pins and the TopMetal2 supply straps,
which run out to the west and east edges, reach the outline. The abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline except
the keep-out below, so the chip routes around the block and needs only the
kit's spacing to the outline on each layer and free tracks outside the three
pin groups.

The chip's process monitor goes into a keep-out of 160 x 160 um in the spine
beside the south partitions. The top's floorplan script centres it 50 um east
of the die's vertical centre line, with its lower edge 400 um above the south
edge. The final DEF holds a placement blockage and routing blockages on
Metal1 to Metal4 over exactly this area:

=============  ===================  =================
edge           floorplan script     final DEF (um)
=============  ===================  =================
west           1,507.92 + 50 - 80   1,477.92
east           west + 160           1,637.92
south          400                  400.00
north          south + 160          560.00
=============  ===================  =================

No row and no Metal1 to Metal4 shape of the block lies inside it. The block's
Metal5 signal wires and its TopMetal1 and TopMetal2 supply straps pass over
it, so the monitor must be wired on Metal4 and below. The abstract leaves
the keep-out open on Metal1 to Metal4: ``make handoff`` cuts the DEF's
routing blockages out of those layers' obstructions
(``scripts/lef_keepout.py``).

Spare cells and revision
------------------------

Each level has spare modules of 16 cells for metal-only changes: NOR4,
NAND3, OR2 and AO21 (what the 1.1 ECO needed), AOI221, AND2, MUX2, XOR2, a
2x buffer, two inverters, two NAND2, two NOR2 and a flop with reset
(``sg13g2_dfrbpq_1``). The flow places them after the first global
placement on a grid of 130 um in every rectangle of rows, legalises them
where they stand and fixes them (``flow/lib/spares.tcl``). Their inputs,
the flop's clock and reset included, are tied low by tie cells of their own
(``spareN_tieK``, at most eight inputs each); their outputs are open. The
gates are dont_touch; the flops are left free, because a dont_touch flop
stops the tree builder. Spare cells are kept out of the scan chains and out
of the equivalence proofs (``tools/equiv.mk`` removes them from a copy of
each netlist), and the pattern report counts their faults apart from the
levels' own.

A spare cell is in use once an ECO connects it into logic, and it keeps its
spare name. The ECO stage writes the used cells to a list, one instance name
a line, with ``#`` starting a comment (``spare37_nand3``), and
``USED_SPARES=FILE`` hands that list to every check that sets spares apart:
the top's proof against the RTL keeps the listed cells and the tie cells
that drive them, the flow gate checks a listed spare flop like any register,
the pattern generator and report count the listed cells' faults in the
level's own and list them by class, and ``spare_report.py --used`` counts
the cells and modules used and left and marks them in the table. Only the
unused spares stay apart. A listed name that is not a spare, or that the
netlist or layout does not hold, fails the check that reads it, and ``make
used-spares-control`` shows each one fail so. A used spare flop is not a
scan flop: the test model takes it as an X source in capture, like the
TAP's flops, so no single-capture pattern observes the logic before it or
after it, and that logic rests on the functional testbench.

``scripts/spare_report.py`` gives the count, the area and the largest
distance from a logic cell to the nearest module; the flow runs it on each
level's final DEF and fails above 100 um. In the 3.0 base, where no spare
cell is used:

===========  =======  =====  ==========  =========================
level        modules  cells  area (um2)  largest distance to a module
===========  =======  =====  ==========  =========================
lrc_stripe   54       1,134  12,541      90.5 um
criffel_lrc  110      2,310  25,547      85.4 um
===========  =======  =====  ==========  =========================

The partition's modules are inside each instance, as
``u_stripeK/spareN_TYPE`` in a flat view. The tables below list every module
by instance name with the place of its first cell; ``make spare-tables``
writes them from the final DEFs of both levels. The 2.1 table, which marks
the 16 cells that its ECO used, is kept with tag ``v2.1``.

.. include:: lrc_stripe_spares.rst

.. include:: criffel_lrc_spares.rst

The release number is set in metal. Each of the twelve bits of ID's low
byte and IDCODE's version field has a tie-high and a tie-low cell of its
own, kept through synthesis and tie repair and placed side by side in the
spine, and only one of the two drives the bit (``rtl/lrc_revision.v``). A
later revision moves that connection in metal and vias alone; no cell
moves. The finish stage of the top checks that every pair
is there, side by side, with one driving cell, and that the wiring reads
the values that ``flow/criffel_lrc/top.mk`` gives, 0x30 and 0x3 in the 3.0
base (``scripts/revision_report.py``, which also writes the table below from
the top's final DEF).

.. include:: criffel_lrc_revision.rst

Pins
----

Every signal pin lies on the outline. Pins on the west and east edges are on
Metal3 and Metal5, and pins on the south edge on Metal2 and Metal4. Census
and map pins enter and leave at the two ends of the 39.90 um channel between
the partition rows. The south pins run west to east as the register port,
the clock and reset roots with ``test_mode`` and ``scan_en``, the TAP and the
scan ports.

The table gives every signal port, a bus as one row. The coordinates are pin
centres in um from the outline's origin, and first and last are the pins at
the two ends of the bus along its edge. The place of every bit is in the
abstract. The table is generated by ``make pin-table``
(``scripts/pin_table.py``) from the top's final DEF into
``doc/criffel_lrc_pins.rst``, whose first line names that DEF. The table in
this checkout comes from the layout with the 39.90 um channel (commit
``2cea5e4``). The run record Sign-off 03 is of run criffel_lrc_08, whose
channel was 40.32 um, so the table must be generated again from the layout
that is handed off.

.. include:: criffel_lrc_pins.rst
   :end-before: .. supply taps

Clocks and resets
-----------------

The block has three clock inputs. In the functional modes they are
independent and asynchronous to one another. The block synchronizes every
crossing itself, and the chip must not add timing relations between them.

=========  ===============  ===============  ===============
clock      func, mbist      shift            capture
=========  ===============  ===============  ===============
core_clk   8 ns (125 MHz)   40 ns (25 MHz)   20 ns (50 MHz)
cfg_clk    20 ns (50 MHz)   40 ns (25 MHz)   20 ns (50 MHz)
tck        50 ns (20 MHz)   50 ns (20 MHz)   50 ns (20 MHz)
=========  ===============  ===============  ===============

In shift and capture ``core_clk`` and ``cfg_clk`` come from one tester clock
(see Test).

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. It can be asserted at any time and alone.

============  ==============  ==================================================
reset         minimum length  clears
============  ==============  ==================================================
core_rst_n    4 core_clk      the datapath, the register file, the MBIST
                              controller and the core side of the register port
cfg_rst_n     4 cfg_clk       the cfg_clk side of the register port
trst_n        1 tck           the TAP, to Test-Logic-Reset with IDCODE selected
============  ==============  ==================================================

The interface document, Resets, gives what each reset does to an access or a
word in flight. A core reset must follow every MBIST run before the datapath
is used again, and the master must write CONFIG again after it.

Port budgets
------------

The constraints give every port a share of its clock's period, as the latest
arrival after the clock edge for an input and as the time that an output
must be stable before the next edge. Each delay is counted from the mean
clock arrival of the block's registers on that clock. Every minimum is 0 ns,
so inputs are held until the edge and outputs change no earlier than it.
The census, map and register budgets and the scan budget of shift are the
specification's, and sign-off holds every mode to the whole table.

==============  =========================================  ========  ============  ==========  ==========
interface       ports                                      clock     func, mbist   shift       capture
==============  =========================================  ========  ============  ==========  ==========
census          ``cin_valid``, ``cin_data``, ``cin_row``,  core_clk  3.2 ns        16 ns,      8 ns,
                ``cin_col`` in, ``cin_ready`` out                                  held still  held still
map             ``mo_ready`` in, ``mo_valid``,             core_clk  3.6 ns        16 ns,      8 ns,
                ``mo_data``, ``mo_stripe``, ``mo_row``,                            held still  held still
                ``mo_col`` out
register port   ``reg_req``, ``reg_we``, ``reg_addr``,     cfg_clk   10 ns         16 ns,      8 ns,
                ``reg_wdata`` in, ``reg_ack``,                                     held still  held still
                ``reg_rdata`` out
TAP             ``tms``, ``tdi`` in                        tck       20 ns         20 ns       20 ns
TAP             ``tdo`` out, launched on the falling edge  tck       10 ns         10 ns       10 ns
scan            ``scan_in`` in, ``scan_out`` out           core_clk  1.6 ns, idle  16 ns       8 ns
scan enable     ``scan_en``                                core_clk  held low      16 ns       held low
==============  =========================================  ========  ============  ==========  ==========

``test_mode`` is static and untimed. The paths from ``core_rst_n``,
``cfg_rst_n`` and ``trst_n`` are bounded to one ``core_clk`` period of the
mode and have no hold check. Every input is driven by an ``sg13g2_buf_4``
and every output drives 20 fF.

The mean clock arrival is found by a procedure of the sign-off tools, which
a chip flow does not have. The hand-off constraints therefore give each delay
as a number from the ideal clock edge, for each mode and corner (see Views
and corners).

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.20 V. Each net enters at
six TopMetal2 pins (taps), three on the north edge and three on the south
edge, at 4%, 50% and 96% of the width on the net's outermost TopMetal2
strap. The taps lie inside the outline, and each strap runs out to the west
and east edges. The chip's grid must join every tap. The generated table
gives their places:

.. include:: criffel_lrc_pins.rst
   :start-after: .. supply taps

Inside the block the top carries the current north-south on its TopMetal1
in the spine and margins, and east-west on TopMetal2 pairs over the whole
die, which join every partition's TopMetal1 supply straps.

The specification limits the static drop to 2% of the supply on each rail,
at 1.25 times the heavier of full-rate operation and MBIST on all macros, and
in shift. The top level takes 1.6% and a partition 0.4%, which are 1.28% and
0.32% at the workload's own power. Both analyses take the taps as ideal
sources, so the drop in the chip's grid up to the taps lies outside these
2%. Each figure below belongs to the run named in its row.

=====================  ==============  ===============  ===========  ===========
figure                 lrc_stripe      criffel_lrc      limits       run
=====================  ==============  ===============  ===========  ===========
power, workload        28.3 mW         123.7 mW                      Sign-off 10
drop, workload         0.053%          0.587%           0.32% and    Sign-off 10
                                                        1.28%
power, shift           25.43 mW        117.60 mW                     Sign-off 10
power, MBIST           33.54 mW        147.66 mW                     Sign-off 10
drop, shift at 1.25x,  0.242 and       0.708 and        0.4% and     Sign-off 10
VDD and VSS            0.227%          0.799%           1.6%
drop, MBIST at 1.25x,  0.152 and       0.850 and        0.4% and     Sign-off 10
VDD and VSS            0.148%          0.967%           1.6%
=====================  ==============  ===============  ===========  ===========

The top's figures include its four partitions. The shift and MBIST figures
are those of ``make criffel_lrc-ir-modes`` on the 3.0 layouts, shift at
an activity of 0.5; the drop at the patterns' own busiest load is in
Stuck-at patterns run 05. All drops are static, at the typical corner. The
power of 3.0 by group, unit, SRAM port and clock gate, beside the base's,
in the workload, paced and idle runs, is in Power run 02: 126.9, 109.9 and
24.3 mW for the chip.

Views and corners
-----------------

``make handoff`` writes the views of both levels, ``lrc_stripe`` and
``criffel_lrc``, each into its own folder under ``build/handoff/``. The
partition's views are part of the hand-off because the top's netlist
instantiates it. The target first brings the partition's views and GDS and
the top's GDS up to date, and only then writes anything. With
``HANDOFF_BUILD`` empty it runs no flow and takes finished builds as they
are, from ``HANDOFF_STRIPE`` and ``HANDOFF_TOP`` (``HANDOFF`` names the
output folder). It fails if any input is missing, or if the top was built on
partition views other than the partition's current ones.

=========================  ===================================================
file                       content
=========================  ===================================================
``LEVEL.gds``              layout, the top's with the partitions and SRAMs
                           merged in
``LEVEL.lef``              abstract, written in the typical session
``LEVEL_CORNER.lib``       timing model of func mode at slow, typ and fast,
                           one timing session a corner
``LEVEL.v``                final netlist
``LEVEL_CORNER.spef``      parasitics at slow, typ and fast
``LEVEL_MODE_CORNER.sdc``  constraints that read alone, for func, mbist,
                           shift and capture at each corner
``LEVEL_scan_chains.csv``  one row a scan chain
``LEVEL_scan_cells.csv``   every chain's cells in shift order
``LEVEL_scan.def``         the chains as a DEF SCANCHAINS section
``MANIFEST.rst``           every file written, with its size, SHA-256 and the
                           commit and state of the checkout
=========================  ===================================================

``logs/`` beside the two folders holds the sessions' logs, the timing records
and the scan traces behind these files.

=======  ==============  ===============
corner   standard cells  SRAMs
=======  ==============  ===============
slow     1.08 V, 125 C   1.08 V, 125 C
typ      1.20 V, 25 C    1.20 V, 25 C
fast     1.32 V, -40 C   1.32 V, -55 C
=======  ==============  ===============

Every mode is closed at the slow and fast corners. The abstract and the drop
analyses are made at the typical corner.

The parasitics are extracted from each level's final DEF in OpenROAD with
the kit's rules, as sign-off extracts them. The kit's rules are nominal
only, so the capacitance is scaled by 1.12 at the slow corner and by 0.88 at
the fast corner.

The project's constraints count every port delay from the registers' mean
clock arrival (see Port budgets). In the hand-off files each such delay is a
number from the ideal clock edge. It is the project's value plus the
reference register's late clock latency for an input's maximum and its early
latency for an input's minimum, with the output side subtracted the other way
round. The latency differs between corners, so there is a file for each mode
and corner, and the latencies are measured with the hand-off parasitics.

Every file is timed alone against the same layout and held to the project's
constraints within 0.001 ns on the worst slack and on every port's setup and
hold slack. Outputs lose the clock reconvergence credit that the project's
constraints earn on the clock path shared with the reference register,
because a delay from the ideal edge shares no clock path with the block.
The hand-off files are therefore pessimistic on output paths and never
optimistic. The run record Hand-off constraints gives the size of that
difference, at most 0.261 ns at the top's slow corner in that record.

The scan definitions are traced in each level's final database from every
input port that reaches a scan cell, through buffers, inverters and lockup
latches, to the scan output. The clock and edge of every cell are those of
shift mode. Where a top-level chain passes a partition, the partition's own
chain is taken in, with its cells named through the instance
(``u_stripe0/...``) and clocked by the top's clock at the partition's clock
pin. The cells table has these columns:

==========  ====================================================
column      content
==========  ====================================================
chain       chain number, in the order of the scan inputs
order       position from the scan input, lockup latches counted
bit         position among the flops, empty for a lockup latch
kind        ``flop`` or ``lockup``
cell        instance name
master      library cell
clock       clock port that reaches the cell in shift mode
edge        ``rise`` for a flop, ``fall`` for a lockup latch,
            which is transparent while its clock is low
partition   instance and pins of the partition chain passed
==========  ====================================================

In the DEF section each chain is named ``chainN`` and is a partition of its
own, so that no tool moves cells between chains. It lists its cells as one
ordered segment with their scan pins (``SCD`` and ``Q``, or ``D`` and ``Q``
for a lockup latch). At the top a partition stands as one element with its
``scan_in`` and ``scan_out`` pins and the number of its flops (``BITS``).
``make handoff`` reads the section back with the level's final DEF in
OpenROAD and requires every element in order and wired to the one before it.

Test
----

The block has 40 scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the
top's own chains through the top's registers, and ``scan_in[8k+15:8k+8]``
with ``scan_out[8k+15:8k+8]`` are the eight chains of partition ``k``.
Chain lengths at a level lie within 2% of each other, and the hand-off's
scan definitions list every chain and the place of every lockup latch. A
lockup latch sits on each hop between two branches of the clock tree. The
last flop of every chain is a ``core_clk`` register with a reset. The TAP
registers are on no chain.

Test protocol
~~~~~~~~~~~~~

Scan test runs in two modes, shift and capture, selected by the static pins
``test_mode`` and ``scan_en``:

=======  ===========  =========
mode     test_mode    scan_en
=======  ===========  =========
func     0            0
mbist    0            0
shift    1            1
capture  1            0
=======  ===========  =========

``test_mode`` is raised before the first shift and held through the whole
test. It takes each reset pin straight to the registers, past the reset
synchronizers and the top's reset distribution register, opens the observe
flops' clock gates and selects the read-side bypass. Every other clock gate
takes ``scan_en`` as its test enable, so it is open in shift and follows its
functional enable in capture. In release 1.x ``test_mode`` opened every
clock gate. The clock periods of each mode are given in Clocks and resets.

In shift and capture, ``core_clk`` and ``cfg_clk`` must come from one tester
clock, in phase, because the chains mix registers of both clocks and the
crossings between them are timed as synchronous paths. Every flop on a chain
shifts on the rising edge, and a lockup latch holds its data while its clock
is high. ``tck`` keeps its own period. The port budgets of both modes are
given in Port budgets. ``scan_en`` is switched between the shift and capture
phases within the same budget as ``scan_in``, and the census, map and
register ports are held still.

``scan_en`` reaches every scan enable through a long buffer tree, so it
falls in a settle cycle of one shift period, with the clocks stopped, ahead
of each capture cycle, and rises at the start of the first shift cycle
after it, whose clock edge comes 32 ns after the capture edge. Both edges
are timed from the tester's edges in the flat timing of the two netlists:
at the slow corner the rise into shift has 22.574 ns of slack and the fall
through the settle cycle into capture 52.930 ns (Sign-off 09).

``core_rst_n``, ``cfg_rst_n`` and ``trst_n`` must be held high through shift
and capture, since ``test_mode`` passes them to the registers with no
synchronizer. A reset asserted with the clocks stopped brings every register
that has a reset to its reset value before a load, and the scan outputs are
then known.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The pattern set tests single stuck-at faults on every cell pin of both
levels through the 40 chains. Each pattern is applied in this order:

=================  ===========  ============================================
cycle              period       action
=================  ===========  ============================================
setup, once        2 x 40 ns    ``test_mode`` 1, ``scan_en`` 1, the three
                                resets low, clocks stopped
load and unload    708 x 40 ns  ``scan_in`` applied at 0 ns, ``scan_out``
                                strobed at 12 ns, ``core_clk`` and
                                ``cfg_clk`` high from 24 to 34 ns; the
                                previous pattern's response comes out
settle             40 ns        ``scan_en`` low, clocks stopped
capture            20 ns        the pattern's inputs at 0 ns, outputs
                                strobed at 5 ns, one pulse from 12 to 17 ns
=================  ===========  ============================================

After the last capture one more unload follows. After the setup
``test_mode`` is 1, the resets are 1, ``tck`` is held low and the census,
map and register inputs hold their shift levels (0, ``reg_req`` and the
valid inputs included) except in the capture cycle, where each pattern sets
them; ``scan_in`` is 0 in the settle and capture cycles. The MBIST
controller's state and BIST enable and each collar's enable and hold
registers load 0 in every pattern, so MBIST stays idle. A bit whose value
depends on an SRAM output, on the TAP's registers or on a shorter chain's
pass-through is masked. Chains shorter than 708 flops take their first bits
as padding.

========================  ===========================================
item                      value
========================  ===========================================
patterns                  2,752
compared bits             77,278,912 unloaded, 338,496 at the outputs
test time at 25 MHz,      78.05 ms
patterns x (708 + 1)
with the setup, settle    78.13 ms
cycles, 20 ns captures
and the last unload
stuck-at test coverage    98.59% partition, 100.00% top, 98.92% both,
                          uncollapsed; spare and revision cells apart
========================  ===========================================

The coverage meets the 98% goal in all and in each level's own cells
(Stuck-at patterns run 04, which gives the faults by class and level). The
remaining faults are on the SRAMs' own pins, on tie cells and on logic that
reaches only SRAM pins or needs a known SRAM output. A 1.x pattern set does
not fit the 2.0 chains.
The pattern generator is ``dft/atpg.cpp`` on the model of ``dft/model.py``,
with the constraints of ``dft/test_constraints.txt``.

MBIST
~~~~~

MBIST runs March C- on all 24 SRAMs at once. It is started with the TAP
instruction MBIST_START and read back with MBIST_STATUS, as the interface
document, TAP, describes. It needs ``core_clk`` at its functional period and
the datapath idle. The TAP has its own clock and reset, so the status can be
read at any time.

Simulations on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These targets run the test logic on the netlists that are handed off. Each
takes its netlists from make variables whose defaults point into ``build/``,
as the run record Test netlists 01 lists.

=========================  ===================================================
make target                run
=========================  ===================================================
``lrc_stripe-scan-sim``    a walking one, a walking zero and random bits
                           through the partition's 8 chains
``criffel_lrc-scan-sim``   the same through all 40 chains of the top with the
                           partition netlist in each instance
``lrc_stripe-mbist-sim``   March C- on the partition netlist
``criffel_lrc-mbist-sim``  March C- on the top netlist, started and read
                           through the TAP
``mbist-faults-netlist``   March C- on both netlists with faulty memory
                           models, each fault flagged in its own macro's bit
``patterns-sim``           every stuck-at pattern on the top netlist with the
                           partition netlist in each instance, by the
                           protocol above, with the kit's cell models
``patterns-xcheck``        200 sampled faults, each planted in a copy of the
                           netlists and run on 128 patterns, against the
                           pattern generator's verdict
=========================  ===================================================

All seven targets passed on the base's netlists in ``make signoff`` of the
clean checkout of commit ``f8b334f`` (Sign-off 09; the pattern runs in
Stuck-at patterns run 04). ``make signoff`` runs all seven,
and ``make ci`` runs the two MBIST simulations, 8 patterns and 8 of the
sampled faults.

What was not run
----------------

=============================  ================================================  ====================
check                          state                                             record
=============================  ================================================  ====================
density rules and fill         Not run at either level. The rows are closed      Sign-off 03
                               with filler cells, but the block carries no
                               metal, poly or active fill. The chip's fill
                               step must fill it, and density is judged on
                               the chip.
the kit's extra DRC rules      Run and passed at both levels in ``make           Sign-off 09
                               signoff``. ``--release`` leaves them out above
                               10,000 cells, as the sign-off command does.
antenna deck without the       Run by hand on the GDS of run criffel_lrc_08,     Sign-off 03
diode credit                   with no marker. The deck is not part of the
                               project and was never seen to fail on a bad
                               input.
IR drop                        Static only, at the typical corner, with ideal    Test-mode IR drop
                               taps. Dynamic drop, electromigration, the         run 01
                               capture pulse, package resistance and the slow
                               and fast corners were not run.
power                          Activity from a run without cell delays, so       Sign-off 09,
                               glitch power is left out. Only the typical        Power run 01
                               corner; holding registers and the single-port
                               SRAMs are priced low (Power run 01).
equivalence                    Proved with ``scan_en`` low only, without the     Sign-off 09
                               scan outputs. Glitches on clocks and resets are
                               not judged. In the partition 79 of 17,971
                               compare points rest on 20,000 random cycles.
clock-domain crossings         Structure only. The crossings listed with a       Sign-off 03
                               reason are not verified, and shift mode was not
                               searched.
hand-off constraints           Not read by another vendor's timer. One file      Hand-off constraints
                               (partition, func, slow) was read in a stock
                               OpenSTA, and its setup difference (0.2395
                               against 0.231 ns) was not judged.
stuck-at patterns              Single stuck-at faults only, proved at zero       Stuck-at patterns
                               delay. No transition, path-delay or               run 04
                               RAM-sequential patterns and no compression. The
                               STIL file was read back and parsed, but neither
                               simulated itself nor read by a tester's tools.
netlist simulations            Zero delay. The TAP is not in the scan runs,      Sign-off 09
                               and faults in the top's own logic and in two
                               macros at once are not modelled. A broken BIST
                               path is seen only in a stripe with a fault run
                               of the right kind.
the abstract in a chip flow    Not tried. It obstructs Metal1 to TopMetal2 over  none
                               the whole outline, the surroundings of every
                               supply tap included, but Metal1 to Metal4 over
                               the keep-out.
=============================  ================================================  ====================
