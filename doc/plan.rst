Criffel-LRC design specification
================================

Criffel-LRC computes the left and right disparity maps of a rectified stereo
pair from 24-bit census signatures, checks the two maps against each other,
labels occluded and mismatched pixels and fills them from their background
side. It is the solver of the broadcast stereo conversion chip, built in IHP
SG13G2 with ``core_clk`` at 125 MHz. The 1920-column image is cut into four
stripes of 480 columns. Each stripe is processed by one instance of the
hardened partition ``lrc_stripe``, and the top level ``criffel_lrc`` holds the
logic that joins the stripes.

The ports, registers and protocols are given in the interface document. This
document defines the function, the schedule, the floorplan and the clocking.

Parameters
----------

======================  =========  ==============================================
name                    value      note
======================  =========  ==============================================
image width ``W``       1920       four stripes of ``S`` = 480 columns
disparity range ``D``   48         accepted 32 to 64, multiple of 16
cost lanes              16         disparities evaluated per cycle
window                  5 pixels   one row, offsets -2 to +2
census                  24 bits    per pixel and image
map entry               8 bits     2-bit label and 6-bit disparity
======================  =========  ==============================================

``D`` is a default parameter value of ``lrc_stripe`` and is never overridden
at an instance. The value of 48 follows from the outline limit (see
`Disparity range`_).

Function
--------

The function is defined per image row. ``L[x]`` and ``R[x]`` are the left and
right census of column ``x``. A census outside ``0 .. W-1`` reads as zero.

Matching cost
~~~~~~~~~~~~~

For a left pixel ``x`` and a disparity ``d`` the cost is the Hamming distance
summed over the window::

    C(x, d) = sum over k = -2 .. 2 of popcount(L[x+k] xor R[x-d+k])

It lies in 0 to 120. The pair ``(x, d)`` is a candidate when ``0 <= d < D``
and ``0 <= x - d``.

Left winner-take-all
~~~~~~~~~~~~~~~~~~~~

For each left pixel ``x`` the best candidate ``d1`` has the least cost
``c1``. The second-best ``d2`` has the least cost ``c2`` among the other
candidates. Ties go to the lower disparity. Where ``x`` has a single
candidate (``x = 0``), ``d2 = d1`` and ``c2 = 127``, which means no second
candidate.

Right diagonal minima
~~~~~~~~~~~~~~~~~~~~~

For each right pixel ``r`` the candidates are ``(r + e, e)`` with
``0 <= e < D`` and ``r + e < W``. The best ``e1`` and second-best ``e2``
(costs ``k1`` and ``k2``) are chosen by the same rules. Only ``e1`` is used
by the solver, and the seam port returns only ``e1`` and the claim. ``e2``
and the costs are written to the candidate memory with ``e1`` and read by
nothing, so no port shows them.

Consistency and uniqueness passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each left pixel has a state, a current disparity ``d`` and a current
candidate (first or second). Each right pixel has a claim, which is either
empty or holds the disparity ``cd`` of the left pixel ``r + cd`` that owns
it. At the start of a row every left pixel is *pending* on its first
candidate and every claim is empty.

Every claim is cleared between rows. The labelling pass rewrites every
right-map entry with the current row's tag, so pass 1 of the next row reads
it as empty, and after each core reset the solver clears the whole right map
before it accepts its first row.

The solver runs ``P`` ascending passes (``P`` = 2 or 3, register
``CONFIG.PASSES``). Passes 1 to ``P - 1`` are claim passes and pass ``P`` is
the confirm pass. Every pass visits the stripe's 480 left pixels in
ascending order, and each visit sees the result of every earlier visit. A
visit of pixel ``x`` with state ``s`` and disparity ``d`` does the following.

1. An invalid pixel is left as it is.
2. ``r = x - d`` is the partner. If ``r`` lies in the west neighbour's
   stripe, the visit changes nothing and the pixel is handled by the seam
   step after the pass.
3. ``cons`` is true when ``|d - e1(r)| <= T``, where ``T`` is 1, or 0 when
   ``CONFIG.TOLERANCE`` is clear. ``own`` is true when ``r`` has a claim with
   ``cd = d``.
4. A *valid* pixel stays valid if ``own``. Otherwise its claim was taken,
   and it fails with reason *occluded*.
5. A pixel that is *valid by seam* stays as it is.
6. A *pending* pixel in a claim pass: if not ``cons`` it fails with reason
   *mismatch*. If ``r`` has no claim, or its claimant is worse
   (``|d - e1(r)| < |cd - e1(r)|``), the pixel takes the claim
   (``cd = d``) and becomes valid. Otherwise it fails with reason
   *occluded*.
7. A *pending* pixel in the confirm pass fails with reason *mismatch* if not
   ``cons``, and with reason *occluded* otherwise. No claim is taken or
   changed in the confirm pass.

When a pixel fails on its first candidate and a second exists with
``c2 <= c1 + M`` (``M`` is ``CONFIG.MARGIN``), it becomes pending on the
second candidate, ``d = d2``. Otherwise it becomes invalid and keeps the
reason. The confirm pass can therefore leave pixels pending, and these count
as invalid with their last reason.

Because claims can only move in claim passes and every valid pixel is
checked against its claim in the confirm pass, a left pixel that is valid
after the confirm pass owns its partner.

Seam step
~~~~~~~~~

After each pass the top's seam resolver handles each of the three seams.
At the seam between stripes ``k - 1`` and ``k`` (``b = 480k``):

* Left checks, for every pixel ``x`` of stripe ``k`` that is pending or
  valid by seam and whose partner ``r = x - d`` is below ``b``: a pending
  pixel becomes valid by seam when ``|d - e1(r)| <= T`` and fails with
  reason *mismatch* otherwise. The same fallback rule applies. No claim is
  taken, so uniqueness holds within a stripe only.
* Right checks, after the left checks, for every right pixel ``r`` of stripe
  ``k - 1`` with ``r + e1(r) >= b``, no claim, and a partner
  ``x = r + e1(r)`` in stripe ``k`` that is valid or valid by seam with
  ``|d(x) - e1(r)| <= T``: ``r`` gets the claim ``cd = d(x)``.

A seam step checks each pixel once, on the candidate that it holds when the
step starts. A right check never replaces an existing claim. The seam step
after the confirm pass runs too, so a pixel whose partner lies across the
seam can still be found consistent there.

Labelling and fill
~~~~~~~~~~~~~~~~~~

After the last seam step the final labels are:

======  ==============  ===================================================
label   name            meaning
======  ==============  ===================================================
0       valid           left: valid or valid by seam. right: claimed
1       occluded        left: failed on a claim. right: unclaimed
2       mismatch        left: failed the consistency check
3       unfilled        no valid pixel in the whole row of that map
======  ==============  ===================================================

A valid left entry carries ``d``, and a valid right entry carries its own
``e1(r)``. An invalid entry of either map is filled with the lower of the
nearest valid disparities to its west and to its east in the same map and
row, searched across stripes. Where only one side has a valid pixel, that
value is used. Where the whole row of the map has none, the entry is label 3
with disparity 0.

The fill is computed in two steps. A descending labelling pass in each
partition stores in every invalid entry the nearest valid disparity to its
east within the stripe, and reports the stripe's first and last valid
disparity of each map. The seam resolver turns these into a west bound and
an east bound for each stripe and map, which the ascending output pass uses
at the stripe's edges.

Schedule and throughput
-----------------------

The front end of a partition spends ``D/16`` cycles on each left column from
``480k`` to ``480k + 479 + D - 1`` (clipped to the image). The extra
``D - 1`` columns complete the right diagonal minima of the stripe's own right
pixels, so the left and right candidates of a row are complete inside the
partition. At ``D = 48`` a stripe stream carries up to 578 census words a row
and the front end needs about 1,640 cycles, which include a fill of ``D``
cycles and four columns that prime the sliding window sums.

The candidate memories are ping-pong: the solver works on row ``N - 1``
while the front end fills row ``N``. The solver's schedule for one row is

=============================  ===========================================
step                           cycles at D = 48, ``P`` = 3
=============================  ===========================================
pass 1, seam step              480 + loop latency, then the seam step
pass 2, seam step              the same
pass 3 (confirm), seam step    the same
labelling pass                 480 + latency
bound exchange                 a few cycles
output pass                    480 + latency, four columns a word
=============================  ===========================================

The row time, the interval between the completions of consecutive rows, must
be at most 3,700 cycles, the 1080i59.94 line period (29.66 us at 125 MHz);
ROW_CYCLES measures the solver's part of it. The workload run of the
testbench measures the longest interval and prints ``FIGURE row_cycles N``.
The output pass issues a map update only when the stripe's map FIFO has room
for all updates in flight, so a macro read is never stalled. Time with
``mo_ready`` low comes out of the margin.

Solver loop
-----------

One update handles one left pixel ``x`` and has exactly four cycles from
the left-map read to both writes:

=====  ==================================================================
edge   action
=====  ==================================================================
E0     left map and left candidates sample address ``x``
E1     left entry and candidates registered, partner ``x - d`` formed
E2     right map and right candidates sample the partner
E3     right entry registered; fallback, margin test and address matches
       against the updates in flight are ready
E4     decision done, both maps sample their writes
=====  ==================================================================

A new update starts every cycle, so update ``j`` can read a right-map entry
that update ``j - 1`` or ``j - 2`` writes. The write of ``j - 2`` lands on
the edge of the read of ``j``, which the two-port macro leaves undefined.
The loop therefore applies a bypass after the read register, from the
registered writes of updates ``j - 1`` and ``j - 2``. An RTL assertion holds
the read-to-write distance at four cycles.

Macro read data is registered beside the macro's pins, in the SRAM wrapper,
and only then travels to the solver and through the bank multiplexer. At the
slow corner the macro's clock to output (6.25 to 6.55 ns, plus 5% derate)
and 0.24 ns of uncertainty leave no room for a millimetre of wire in the
same cycle. The left map needs no bypass,
because each pass writes every address once and in ascending order.

Clocks, resets and modes
------------------------

=========  ========  ===========================================
clock      period    use
=========  ========  ===========================================
core_clk   8 ns      datapath, partitions, register file, MBIST
cfg_clk    20 ns     register port, asynchronous to core_clk
tck        50 ns     TAP, asynchronous to both
=========  ========  ===========================================

Setup uncertainty is 0.24 ns and hold uncertainty 50 ps in every mode.

=========  =========================================================
mode       clocks and conditions
=========  =========================================================
func       core_clk 8 ns, cfg_clk 20 ns, tck 50 ns, scan_en and
           test_mode low
mbist      as func, with the BIST path timed (macro BIST pins live)
shift      core_clk and cfg_clk at 40 ns, tck 50 ns, scan_en and
           test_mode high
capture    core_clk and cfg_clk at 20 ns, tck 50 ns, scan_en low,
           test_mode high
=========  =========================================================

Every mode is closed at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C).

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer: ``core_rst_n``, ``cfg_rst_n`` and ``trst_n``. The
partitions take the synchronized core reset from the top. ``test_mode``
selects the reset pins directly. Every clock gate takes ``scan_en`` as its
test enable, so it is open in shift and follows its functional enable in
capture, and is open while its domain's reset is asserted, so that the
registers below it see clock edges during the reset whatever state they
start in.

Test
----

There are forty scan chains, eight in each partition instance and eight in
the top level. Chains never leave their level, chain lengths at a level lie
within 2% of each other, and each chain is ordered by placement. A lockup
latch sits at every hop between clock-tree branches. TAP registers are not
scanned. No chain ends on a synchronizer's first stage.

Every input pin of a macro that a net drives is observed in scan test. The
pins of each macro are XOR-compacted into observe flops beside it, one flop
for each tree of at most 16 pins. A tree takes the pins of one macro only,
one pin of any net, and the signal as it reaches the pin, on the pin side
of any buffer. Tied pins and clocks are not observed. The observe flops are
clocked through a clock gate whose functional enable is ``test_mode``, so
they are idle in func and mbist, capture in capture mode and shift with the
chains. In test mode each read data register beside a candidate bank loads
the write data at that macro's pins instead of the macro's read data, so
that its inputs are known in capture. The map macros' read side has no such
control, because its paths leave too little slack for another gate. The observe flops and this bypass have no
effect in func and mbist.

The ID register's low byte and IDCODE's version field carry the release
(interface, Registers and TAP). Each of their 12 bits is wired to one cell
of a pair of tie cells (``sg13g2_tiehi`` and ``sg13g2_tielo``) placed side by
side, so that a new revision changes only metal and vias.

Spare modules of the kit's cells stand on a regular grid in the partition's
logic band and in the top's spine and bands, with every logic cell within
about 100 um of a module. Their inputs are tied and their outputs open.
They are not in the scan chains and not in the equivalence proof.

MBIST runs March C- on all 24 macros in parallel::

    up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up-or-down (r0)

It is started and read through the TAP. A start is accepted only while the
datapath is idle. Afterwards the datapath restarts only through a core
reset.

Floorplan
---------

The outline is 1.3 wide to 1 high. The four partitions sit in a 2 x 2 grid
with the top level in a north-south spine between the two columns. The
partition's pins are on its west edge, so the east instances are placed R0
and the west instances MY, and every pin faces the spine. Census pins enter
at the west end of the channel between the north and south partitions;
maps leave at its east end. The south end of the spine holds the register
port, the MBIST controller, the TAP and the clock and reset roots.

A 160 x 160 um keep-out for the chip's process monitor (no cells, no Metal1
to Metal4) is centred 50 um east of the die's vertical centre line, with its
lower edge 400 um above the south edge.

Inside a partition the six macros form two rows of three, along the north
and south edges. The north row is placed R0 and the south row MX, so every
macro's pins face the logic band between them. From west to east a row
holds the two candidate macros and then the working map. The front end is
placed at the west end of the band, next to the partition pins, and the
solver at the east end, next to the working maps.

Partition outline
~~~~~~~~~~~~~~~~~

The width of a partition is set by its macro rows. Each row holds two
RM_IHPSG13_1P_512x32_c2_bm_bist macros (416.64 x 191.34 um in the kit's LEF)
and one RM_IHPSG13_2P_512x16_c2_bm_bist (402.61 x 219.77 um). Every macro
has a 10 um halo, the end macros stand one halo from the west and east edges
and neighbours stand two halos apart. The row is rounded up to whole sites.

Utilization is the standard-cell area over the partition's area less the
macros and their halos. The height is the one that puts the synthesized
cells and the spare modules at 62%, rounded up to whole rows, so the
partition starts at 62% within one row. Every standard-cell row lies in the
logic band between the halos of the two macro rows. The flow takes the
synthesized area from synthesis and the spares' area as a setting
(``STRIPE_SPARE_AREA`` in the partition's configuration, the 54 modules of
``scripts/spare_report.py``), and the floorplan check fails a floorplan
whose starting utilization is over 62%, or under 62% by more than one row.

The figures below are those of the partition of run lrc_stripe_09. The
outline, rows and macro places are read from its DEF, the cell areas from
synthesis, the spare report and the final DEF, fill cells left out.

=========================  ================================================  ============
figure                     arithmetic                                        value
=========================  ================================================  ============
macro row                  10 + 2 x (416.64 + 20) + 402.61 + 10              1,295.89 um
width                      2,700 sites of 0.48 um                            1,296.00 um
1P macro with its halo     436.64 x 211.34                                   92,279 um2
2P macro with its halo     422.61 x 239.77                                   101,329 um2
six macros with halos      4 x 92,279 + 2 x 101,329                          571,776 um2
synthesized cells          run lrc_stripe_09                                 401,569 um2
spare modules              54 of 16 cells with their ties                    12,541 um2
height at 62%              ((401,569 + 12,541) / 0.62 + 571,776) / 1,296     956.56 um
height                     254 rows of 3.78 um                               960.12 um
outline                    1,296.00 x 960.12                                 1,244,316 um2
free area                  1,244,316 - 571,776                               672,540 um2
utilization, synthesized   (401,569 + 12,541) / 672,540                      61.57%
one row less               (401,569 + 12,541) / (672,540 - 1,296 x 3.78)     62.03%
routed cells               with scan, tree, repair, diodes and spares        556,184 um2
utilization, routed        556,184 / 672,540                                 82.7%
logic band                 960.12 - 2 x (191.34 + 20), 142 rows              537.44 um
=========================  ================================================  ============

The outline lies under the specification's ceiling of 1,280,000 um2.

Top level and die
~~~~~~~~~~~~~~~~~

The die is the largest 1.3 to 1 outline under the specification's limit of
7 mm2, with its height on the 0.42 um Metal3 track and its width on the
0.48 um site. The partitions are placed in it and the top level takes what
they leave. The two partition columns stand 30.24 um from the west and east
edges (30 um on the site grid), and the two partition rows stand 39.90 um
apart (the last track under the specification's limit of 40 um). The spine is
the width left between the columns. The partition rows are centred with the
south row on the track, and the height left below and above them forms a
south band and a north band. The north band is one track taller.

The top's own logic is placed in the spine and in the bands up to 600 um
either side of the spine. The margins and the channel beside the partitions
have no rows, because cells there end up a millimetre from the logic that
they belong to. The process-monitor keep-out lies in the spine beside the
south partitions (x 1,477.92 to 1,637.92 um, y 400 to 560 um). The corridor
east of it is closed to cells and the one west of it is held to 40% density.
The supply taps are placed on the outermost TopMetal2 straps at the north and
south edges, above the bands, and take no rows.

The figures below are those of the top of run criffel_lrc_13. The outline
and rows are read from its floorplan DEF and the placed cells from its
final DEF, fill cells left out. Synthesis counts each partition at the
1,165,463.8 um2 of its timing view, which is taken off to give the top's
own cells.

========================  ==============================================  ==============
figure                    arithmetic                                      value
========================  ==============================================  ==============
die height                (7,000,000 / 1.3) ^ 0.5 = 2,320.48, on track    2,320.08 um
die width                 1.3 x 2,320.08 = 3,016.10, on the site          3,015.84 um
die area                  3,015.84 x 2,320.08                             6,996,990 um2
spine                     3,015.84 - 2 x 30.24 - 2 x 1,296.00             363.36 um
south band                (2,320.08 - 2 x 960.12 - 39.90) / 2, on track   179.76 um
north band                2,320.08 - 2 x 960.12 - 39.90 - 179.76          180.18 um
band rows                 89 rows, up to 363.36 + 2 x 600 um wide         516,801 um2
spine rows                with the spine's part of the channel            658,388 um2
top rows                  516,801 + 658,388                               1,175,189 um2
top cells, synthesized    5,120,952 - 4 x 1,165,463.8                     459,097 um2
utilization, synthesized  459,097 / 1,175,189                             39.1%
top cells, routed         237,106 um2 of them in the bands                624,094 um2
utilization, routed       624,094 / 1,175,189                             53.1%
========================  ==============================================  ==============

Disparity range
~~~~~~~~~~~~~~~

``D`` is the largest multiple of 16 in the accepted range whose floorplan
fits the outline. In a partition three stores grow with ``D``. The census
window holds the right census of the last ``D`` columns, each of the 16 cost
lanes keeps four distances for each of its ``D/16`` groups, and the right
minima hold two candidates for each of the ``D - 1`` right pixels behind the
current column. The three are read through group selects of ``D/16`` ways,
1,120 bits wide in all. In the top level each of the three seam lanes holds
16 bits for each of ``D - 1`` columns (9 for a left pixel of the east stripe
and 7 for a right pixel of the west stripe), with a write enable and read
selects over the entries.

The rest of the logic does not grow. The cost lanes' distances and sums, the
compare tree and the left winner-take-all take 16 lanes a cycle at any
``D``. The solver, the ports and the MBIST collars do not depend on ``D``,
the 512-word macros hold a row's 480 entries and the 6-bit disparity field
holds 0 to 63, so the macros and the partition's width stay as they are.

The registers at ``D = 64`` are counted from the RTL. The group selects and
the seam lanes' write and read logic were measured on the synthesized
netlists of run lrc_stripe_06 and of the top of run criffel_lrc_09, as the
cells driven only by the growing registers and the group or index counters,
and in the seam lanes also the cells that drive only the arrays. They are
scaled with ``D/16`` and ``D - 1``, and all other logic keeps its area. The
figures at ``D = 64`` are estimates. They were made on the 1.x netlists. The
2.0 base adds the observe registers, the read-side control and the spare
modules, none of which grows with ``D``; they make the partition seven rows
taller at ``D = 48`` and would add as much at ``D = 64``, which only widens
the margin by which ``D = 64`` misses the die below.

===================================  =================================  ===========  ===========
figure                               rule                               D = 48       D = 64
===================================  =================================  ===========  ===========
census window registers              24 D                               1,152        1,536
cost-lane history registers          20 D                               960          1,280
right-minima registers               26 (D - 1)                         1,222        1,638
growing registers                    sg13g2_dfrbpq_1, 12.96 x 3.78 um   163,329 um2  218,196 um2
group selects                        1,120 x D/16 bit-ways              28,033 um2   37,377 um2
rest of the partition                fixed                              218,367 um2  218,367 um2
partition cells, synthesized         sum of the three                   409,729 um2  473,940 um2
partition height                     (cells / 0.62 + 571,776) / 1,296   951.10 um    1,031.01 um
partition height, whole rows         rows of 3.78 um                    952.56 um    1,031.94 um
seam-lane registers                  48 (D - 1)                         2,256        3,024
seam arrays, write and read logic    D - 1                              193,144 um2  258,895 um2
rest of the top                      fixed                              271,404 um2  271,404 um2
top cells, synthesized               sum of the two                     464,548 um2  530,299 um2
===================================  =================================  ===========  ===========

The die at ``D = 64`` is compared with the 1.x build in two ways, within the
die of 7 mm2 and as the smallest 1.3 to 1 die that keeps the top at the
38.9% of its rows that it was built with. The rows at ``D = 64`` are scaled
from those of run criffel_lrc_09. The band rows scale with the height of each
band above the 7.56 um core inset and with the band's width, and the spine
rows with the height of the partition rows and the spine's width, less the
keep-out.

==========================  ======================  ======================  ======================
figure                      D = 48, 1.x build       D = 64, 7 mm2 die       D = 64, top at 38.9%
==========================  ======================  ======================  ======================
partition rows and channel  2 x 952.56 + 39.90      2 x 1,031.94 + 39.90    2 x 1,031.94 + 39.90
                            = 1,945.02 um           = 2,103.78 um           = 2,103.78 um
die                         3,015.84 x 2,320.08 um  3,015.84 x 2,320.08 um  3,116.64 x 2,397.78 um
die area                    6.997 mm2               6.997 mm2               7.473 mm2
bands, south and north      187.32 and 187.74 um    107.94 and 108.36 um    147.00 um
spine                       363.36 um               363.36 um               464.16 um
band rows                   540,439 um2             302,066 um2             445,728 um2
spine rows                  653,039 um2             708,432 um2             917,586 um2
top cells over top rows     464,548 / 1,193,478     530,299 / 1,010,498     530,299 / 1,363,315
                            = 38.9%                 = 52.5%                 = 38.9%
==========================  ======================  ======================  ======================

At ``D = 64`` the partition rows still fit in the die of 7 mm2, but they take
79.38 um from each band. The bands keep 302,066 of their 540,439 um2 of rows
while the top's own logic grows by 14%, and the top starts at 52.5% of its
rows instead of 38.9%. Its global placement would start at about 66% of the
placeable rows (48.8% in run criffel_lrc_09), above the top's placement
density of 0.65. The smallest 1.3 to 1 die that keeps the top at 38.9% is
7.47 mm2, and keeping the bands at 187.32 and 187.74 um takes 3,222.24 x
2,478.84 um, or 7.99 mm2. Both exceed the limit, and ``D = 48`` is the largest
range that fits.

Power
-----

Partitions route signals on Metal1 to Metal4 and carry their grid on Metal5
(east-west, across the macros' Metal4 supply pins) and TopMetal1
(north-south, the partition's supply pins). The top routes up to Metal5 and
carries its grid on TopMetal1 (north-south, in the spine and margins) and
TopMetal2 (east-west, over the whole die, joined to each partition's
TopMetal1). Each rail enters at six TopMetal2 taps, three on the north edge
and three on the south. The top's Metal1 rails reach its TopMetal1 straps
through stacks of two cuts a layer. A stack as wide as the 5 um strap
would cover half of the spine's Metal2 and Metal4 tracks, since the straps
of the two nets repeat every 10 um and every row has a stack under each.

The static IR-drop limit of 2% applies at 1.25 times the heavier of
full-rate operation and MBIST on all macros, and in shift. The top carries
the current north-south on its own TopMetal1 and takes 1.6%. A partition is
fed over its whole TopMetal1 and takes 0.4%. At the measured workload power
these are 1.28% and 0.32%.

Metal-only change (release 2.1)
-------------------------------

From the 3.0 base the flag is ordinary RTL of the seam resolver and the
register file, by the rule below, and the ECO's patches and scripts named in
this section are kept with tag ``v2.1``, which builds release 2.1.

Release 2.1 adds ``STATUS.LINE_OVERRUN`` (interface, Registers) and reads
ID 0x21. It is made on the routed 2.0 top through the top's spare modules,
so the base layers, pins and outline of both levels and every layer from
Via4 up are those of 2.0, and the partition is not touched. The RTL change is
``eco/rtl.patch``, which ``make eco2-sources`` applies to a copy of the 2.0
RTL; the 2.0 sources and flow stay as they are, and ``make`` rebuilds the 2.0
databases from them.

The flag is one flop. It loads (the row completes and the count is at
least 3,701) or (the flag is set and no STATUS write with bit 11 set is
under way). The count is compared from its top bit down,

    count >= 0xE75 = c15 | c14 | c13 | c12 | c11 c10 c9 (c8 | c7 | c6 c5 c4 (c3 | c2 (c1 | c0))),

by nine gates, and four more form the flag's next state. Two gates put the
flag on read data bit 11, next to the CONFIG term that the bit already
carries, behind the STATUS decode and the inverted write flag.

==========  ================  ======================================
module      place (um)        cells used
==========  ================  ======================================
spare59     877 to 900, 119   OR2, AOI221, NAND3, NOR2, NOR4: the
                              count's low nine bits
spare46     877 to 897, 43    NAND3, OR2, NOR4, NAND2, AND2: the
                              count's upper bits and the set term
spare47     999 to 1041, 43   NAND3, AOI221, INV, flop, AND2, AO21:
                              the clear, the flop and the read term
==========  ================  ======================================

Each gate takes the nearest free spare cell of its kind to what it reads.
An input that stands on several nets of a buffer tree is taken from the
nearest net of the same polarity with room under the kit's fanout limit of
8, so no buffer is needed. The flop's clock is the nearest ``core_clk`` leaf
that clocks no register next to a partition or a port
(``clknet_leaf_167_core_clk``, 7.6 um away), and its reset the nearest net
of the register file's synchronized core reset with room.

The ECO is a scripted stage on the 2.0 top's final database
(``flow/criffel_lrc/eco2_edit.tcl``). No cell is added, moved or removed.
It writes the 55 changed nets and the 16 used spare cells to lists. The
changed nets are routed in a scratch session from the patched DEF
(``eco2_route.tcl``), in which every other net is made special with its
present shapes, so that the router neither moves nor rips it up. A net that
only gains a pin keeps its wiring, held the same way, and a branch is
routed from the new pin to a window of that wiring on Metal2 to Metal4. The
new nets, the tie nets that lose inputs and the nets without a straight
stretch for a window are routed whole, on Metal2 to Metal4 only. ID[0]
keeps its wiring, loses the via on the tie-low cell's pin and gains a
branch from the tie-high cell. ``scripts/def_splice.py`` puts the routed
wiring into the patched DEF, and the flow's report and GDS steps run on it.

Power recovery (release 3.0)
----------------------------

Release 3.0 lowers the power of both levels at the same clock, function,
ports, ``D``, macros, partitions and outline as the 3.0 base. Power is the
sign-off power check at its typical corner (``typ_1p20V_25C``) on the final
layouts, with the activity of the top-level testbench's workload, paced and
idle runs. The chip's figure is the top's run plus the run of each partition
instance in the same testbench (``make power-breakdown``). The base reads
206.9, 190.8 and 116.9 mW (Power run 01).

In the base, registers take 94.1 mW of the workload figure, and 71.3 mW of
that is in registers without a clock gate: every top register, and in each
partition the solver, the port registers and the front end's sequencing.
The clock network takes 39.9 mW (11.2 mW in the top's tree), the macros
51.2 mW, and leakage 0.04 mW. The solver drops 63% of the left candidate
reads and 49% of the right candidate reads. Leakage is too small for cell
swaps to matter.

Goals
~~~~~

====================================  =========  ============
figure                                base       3.0 goal
====================================  =========  ============
chip, workload run                    206.9 mW   170 mW
chip, paced run                       190.8 mW   150 mW
chip, idle run                        116.9 mW   50 mW
sign-off ``power_mw``, lrc_stripe     41.38 mW   35 mW
sign-off ``power_mw``, criffel_lrc    204.05 mW  170 mW
row time, top testbench workload      2,786      2,840 cycles
boundary spread at a partition edge   0.198 ns   0.18 ns
====================================  =========  ============

The goals are the project's own. The two sign-off figures are goals in the
sign-off configurations, the chip figures are checked by the power
breakdown, and the boundary spread by flat timing at both corners. Every
target of the requirements, the release bars and the 98% stuck-at goal of
each level stay as they are.

Changes
~~~~~~~

The changes were made in the order of their expected gain, and each was
measured on the routed layouts by the sign-off power check before the next
was made (``runs/power_02.rst``).

=========================================  ===========  ===========
change                                     expected,    expected,
                                           workload     idle
=========================================  ===========  ===========
top register banks behind clock gates      20-25 mW     25-28 mW
solver and partition port registers        10-15 mW     24-28 mW
behind gates, one gate over the solver
no dropped macro read, no silent loop      6-10 mW      none
write
gates at the root of their branches, tree  3-6 mW       15-22 mW
buffers chosen for clock power
=========================================  ===========  ===========

The idle estimates add up to 64 to 78 mW against the 66.9 mW that the idle
goal needs, so the goal depends on the trees as much as on the registers.
The observe trees are left as they are, because gating their inputs would
put a cell on every tapped macro pin.

Clock gates
~~~~~~~~~~~

Every new gate is an ``lrc_clock_gate`` (``sg13g2_slgcp_1``) whose test
enable is ``scan_en``. Its enable is formed from registers, mostly one cycle
ahead of the load, so the first cycle of new work is clocked. The registers
that decide whether a unit has work (valid bits, state, pointers, counters
and the port handshakes) stay ungated or sit behind a gate that they open
themselves. Where a gate's enable equals the load condition, the gate is the
registers' only load enable.

At the top, 57 gates hold 5,267 of the 5,766 core-clock flops:

==============================================  ===============================================
gate                                            enable
==============================================  ===============================================
``u_census.u_input_gate``                       input word accepted, or skid word held
``u_census.u_order_gate``                       a word in the input register
``u_census`` FIFO entries (32)                  the entry's write
``u_census`` boundary registers (4)             a pop, or a word for the stripe
``u_seam`` lanes' left and right arrays (6)     a seam reply from the west or east stripe
``u_seam`` lanes' check pipelines (3)           the check step, or a check in flight
``u_seam`` lanes' port registers (3)            the read step, or a check result
``u_seam.u_bounds_gate``                        the summary state
``u_seam.u_statistics_gate``                    the output pass
``u_output`` buffers (4)                        a word offered to an empty buffer
``u_output.u_output_gate``                      a full buffer
==============================================  ===============================================

The register file, the synchronizers, the TAP, the register port and the
MBIST controller stay ungated.

In each partition, 33 new gates join the 16 of the front end, the cost
lanes, the diagonal minima and the observe registers:

==============================================  ===============================================
gate                                            enable
==============================================  ===============================================
``u_solver.u_branch_gate``                      a command, a row in progress or a pass
``u_solver.u_row_gate``                         the first command of a row
``u_solver.u_address_gate``                     a scan or a seam request
``u_solver.u_stage_gate``                       an issue, or a pixel in stages 1 to 3
``u_solver.update`` check, decide, hold gates   the loop's stage valid bits
``u_solver.seam.u_seam_gate``                   a seam request or a seam access in flight
``u_solver.label.u_label_gate``                 the label command, or a labelled pixel
``u_solver.out.u_fill_gate``                    the output command, or an output pixel
``u_solver.fifo`` slots (8)                     the slot's write
``u_solver.u_clear_gate``                       the right map's clear after reset
``u_census_port``, ``u_map_port`` (2 each)      the word taken, into the main or skid register
``u_request_gate``                              a command or seam request at the port
``u_reply_gate``                                a done pulse or a seam reply
``u_front_end.u_sequence_gate``                 a row in progress, or a held row whose bank
                                                is free
``u_front_end.u_right_gate``                    a right-map word at stage 2
read-data registers of the six wrappers         a read at the macro in the last cycle
==============================================  ===============================================

All gates below ``u_branch_gate`` except the clear gate hang from it, so the
solver's whole branch is shut while there is no row and no command, which
includes every MBIST run and every idle gap between rows. No register that
MBIST uses is on that branch.

In mbist mode a wrapper's read-data register is clocked on the edge after
every read that the macro takes, from its BIST pins or its functional pins,
because the collars compare those registers in the r1 elements of March C-.
The collars, the BIST port registers and the MBIST controller stay
ungated. The right map's clear after reset is clocked by its own gate while
it runs. In shift every gate is open. In capture the functional enables
decide, and since they are formed from scan flops, their faults count in
each level's coverage.

Each gate family has an assertion that its gate is shut while its unit has
no work, and the wrappers one that every BIST read reaches the read-data
register. Each assertion is seen to fire on a copy of the RTL with one
enable changed (``make bench-controls``).

Macro accesses
~~~~~~~~~~~~~~

A suppressed read leaves the macro's output at the data of its last read,
so only a read whose data is certain to be dropped is left out. At stage 2
of a claim or confirm pass, the left-map entry and the partner's column are
known. The partner's candidate is read only for a pending pixel, and the
partner's right-map entry only for a valid pixel or for a pending pixel in
a claim pass. Neither is read for a partner west of the stripe. The left
candidate is always read, since nothing about its use is known at issue.
The seam, labelling and output reads are unchanged.

A later-pass left-map write is left out when its data equals the entry read
for the same update: a pixel that is not live, or a valid pixel that keeps
its claim. No bypass is needed for that entry, because a pass writes each
address once and in ascending order, and an assertion checks that no write
reaches the address between the read and the decision. The first pass does
not read the left map and builds each entry from the candidate, so every
first-pass write is made. Right-map writes are never silent, because a
claim is taken only where the entry is not already claimed at that
disparity.

The loop's assertions are stated on each update's own token: the decision
comes exactly four cycles after the token's left-map read, every enabled
write belongs to such a decision, and a decision that uses partner data had
that read made. Further assertions check that every first-pass update
writes the left map, that a write is left out exactly when its data equals
the entry read with no write since, and that labelling, output and the seam
replies never take the data of a suppressed read. The used-read monitor of
the power breakdown counts only the partner reads that are made.

Clock trees and boundary
~~~~~~~~~~~~~~~~~~~~~~~~

Every gate drives its branch from the branch's root, so the tree below a
shut gate is idle. The tree's buffers were chosen from a what-if at the
tree on clock power against the spread of register arrivals (``make
lrc_stripe-clock-power`` and ``criffel_lrc-clock-power``): the tool's own
choice stays at both levels, because leaves of ``sg13g2_buf_2`` broke the
boundary limit at the top and a step of the partition's flow, and buffers
of sizes 4 to 16 cost more and missed the boundary goal. Leaf clusters stay
at 7 sinks, one under the kit's fanout limit of 8, and the lockup stage
adds a leaf buffer where a branch has no room for a latch.

Gates add 0.11 to 0.29 ns of latency at the slow corner, so after the tree
each level delays its early port registers, gated and ungated together,
into a window of about 0.08 ns below the latest, by buffers on their leaf
nets. The top then trims each partition's clock pin with a chain of up to
four stages sized from buffers and the kit's delay cells, finer than the
0.16 ns of one buffer, and sizes the stages again on the routed wires. The
flat boundary spread is held to 0.18 ns at both corners, with margin to
the 0.2 ns limit.
