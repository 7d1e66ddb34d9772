Criffel-LRC interface
=====================

This document gives what is seen at the ports and registers of
``criffel_lrc`` and of its partition ``lrc_stripe``. The function behind
them is defined in the design specification. All signals are active high unless their
name ends in ``_n``.

Top-level ports
---------------

=====================  ===  =====  =========  ==========================================
port                   dir  width  clock      function
=====================  ===  =====  =========  ==========================================
core_clk               in   1      --         datapath clock, 8 ns
cfg_clk                in   1      --         register port clock, 20 ns
core_rst_n             in   1      async      core domain reset
cfg_rst_n              in   1      async      register port reset
cin_valid              in   1      core_clk   census word valid
cin_ready              out  1      core_clk   census word accepted when both are high
cin_data               in   64     core_clk   census word, see below
cin_row                in   11     core_clk   image row of the word
cin_col                in   11     core_clk   image column of the word
mo_valid               out  1      core_clk   map word valid
mo_ready               in   1      core_clk   map word taken when both are high
mo_data                out  64     core_clk   four columns of both maps
mo_stripe              out  2      core_clk   stripe of the word
mo_row                 out  11     core_clk   image row of the word
mo_col                 out  11     core_clk   image column of the word's first entry
reg_req                in   1      cfg_clk    register request
reg_ack                out  1      cfg_clk    register acknowledge
reg_we                 in   1      cfg_clk    write when high, read when low
reg_addr               in   16     cfg_clk    byte address
reg_wdata              in   32     cfg_clk    write data
reg_rdata              out  32     cfg_clk    read data, valid while reg_ack is high
tck                    in   1      --         TAP clock, 50 ns
tms                    in   1      tck        TAP mode select
tdi                    in   1      tck        TAP data in
tdo                    out  1      tck        TAP data out, changes on the falling edge
trst_n                 in   1      async      TAP reset
test_mode              in   1      static     scan test mode
scan_en                in   1      static     scan shift enable
scan_in                in   40     core_clk   scan chain inputs
scan_out               out  40     core_clk   scan chain outputs
=====================  ===  =====  =========  ==========================================

Census input
------------

``cin_data`` carries one census pair for one stripe:

=========  ==================================
bits       field
=========  ==================================
23:0       left census ``L[cin_col]``
47:24      right census ``R[cin_col]``
49:48      stripe index ``k``
63:50      zero, ignored
=========  ==================================

Stripe ``k``'s stream covers the columns ``480k - 49`` to ``480k + 528``
(``480k - (D + 1)`` to ``480k + 480 + D``), clipped to ``0 .. 1919``.
Columns in the overlap are sent once in each stream that needs them.

The order of words is part of the interface:

* within a stripe, the columns of a row ascend by one, without repeats or
  gaps, and each stripe's row starts at its first column;
* the four streams can be interleaved in any way;
* no word of the next row is sent before every word of the current row of
  every stripe, and the next row's tag is the current tag plus one, or 0;
* every word of a row carries the tag of the row's first word;
* the first row after a core reset may carry any tag.

Once ``cin_valid`` is high, the word and its tags hold until it is taken.

A word that breaks the order is dropped, and sets ``STATUS.ORDER_ERROR`` and
records its stripe in ``STATUS.ERROR_STRIPE``. A stream that has broken the
order is not resynchronized: the stripe waits for the missing words, and
only a core reset recovers.

Each stripe has an 8-word FIFO and its front end takes one word every
``D/16`` = 3 cycles, so the four streams together take about 4 words in 3
cycles. The row time is the interval between the completions of
consecutive rows; ROW_CYCLES measures the solver's part of it. A row time of
3,700 cycles is guaranteed with ``mo_ready`` held high when the source
serves the stripes in turn, giving each stripe that has words left in the
current row one word or a burst of at most 8. Any other legal interleaving
is accepted but can stall the port, because a stripe whose FIFO is full
holds ``cin_ready`` low. Sending one stripe's whole row before the next
takes about 6,300 cycles a row.

``cin_ready`` is low while the core domain is in reset, from the edge at
which an MBIST start is taken, and when the word's stripe cannot take it.
After a core reset the front ends take the first row while the partitions
clear their right working maps (about 520 cycles), and its first pass waits
for the clear.

Map output
----------

Each map word carries four consecutive columns ``c`` to ``c + 3`` of one
stripe and row, with ``c = mo_col``, a multiple of 4:

=========  ==============================
bits       field
=========  ==============================
7:0        left map entry of column c
15:8       right map entry of column c
23:16      left entry of column c + 1
31:24      right entry of column c + 1
47:32      column c + 2, same layout
63:48      column c + 3, same layout
=========  ==============================

A map entry is ``{label[1:0], disparity[5:0]}`` with the labels of
the design specification (0 valid, 1 occluded, 2 mismatch, 3 unfilled).

Each stripe emits 120 words a row in ascending column order. Words of
different stripes are interleaved by a round-robin arbiter, so the order
between stripes is free and a consumer sorts by ``mo_stripe``, ``mo_row`` and
``mo_col``. Once ``mo_valid`` is high, the word and its tags hold until it is
taken. ``mo_valid`` is low while the core domain is in reset.

Register port
-------------

The register port is a four-phase request/acknowledge slave on ``cfg_clk``.
The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req``; they must hold until ``reg_ack`` rises. The slave performs the
access in the core domain and raises ``reg_ack``, with ``reg_rdata`` valid
for a read. The master then lowers ``reg_req`` and the slave lowers
``reg_ack``. A new request may start once ``reg_ack`` is low. At the rated
clocks ``reg_ack`` rises at most 6 ``cfg_clk`` cycles after ``reg_req``
rises (5 or 6, by the clocks' phase).

Addresses are byte addresses of 32-bit registers. An address that is not
listed reads as zero, and a write to it is acknowledged and has no effect.
Bits not listed read as 0, and writing them has no effect.

=======  ==========  =====  =====================================================
address  name        type   content
=======  ==========  =====  =====================================================
0x0000   ID          RO     [31:8] 0x4C5243
                            [7:0] RELEASE, 0x30 in the 3.0 base, 0x21 in
                            2.1, 0x20 in 2.0, 0x01 in 1.x
0x0004   CONFIG      RW     [1:0] PASSES, reset 3; 2 or 3 passes; 0 and 1
                            act as 2 and read back as written
                            [14:8] MARGIN, reset 8; fallback cost margin
                            [16] TOLERANCE, reset 1; consistency tolerance of 1
0x0008   STATUS      mixed  [0] ORDER_ERROR, sticky, write 1 to clear
                            [3:2] ERROR_STRIPE, stripe of the first order error
                            [4] IDLE, RO; no row in flight
                            [8] MBIST_RUNNING, RO
                            [9] MBIST_DONE, RO
                            [10] MBIST_FAIL, RO; any macro failed the last run
                            [11] LINE_OVERRUN, sticky, write 1 to clear; a
                            row completed with ROW_CYCLES over 3,700 (from
                            2.1)
0x000C   ROW_COUNT   RO     [15:0] rows completed since reset, wrapping
0x0010   ROW_CYCLES  RO     [15:0] cycles from the start of the last completed
                            row's first pass to its last map word entering the
                            map FIFOs, saturating at 65,535
=======  ==========  =====  =====================================================

The low byte of ID and bits 31:28 of IDCODE give the release. The byte
holds the major number in its upper and the minor number in its lower
nibble, and IDCODE's version field holds the major number. Releases 1.0 to
1.2 read ID 0x4C524301 and IDCODE 0x14C52001.

======================  ==============  =================
release                 ID [7:0]        IDCODE [31:28]
======================  ==============  =================
1.0, 1.1, 1.2           0x01            0x1
2.0                     0x20            0x2
2.1                     0x21            0x2
3.0 and its base        0x30            0x3
======================  ==============  =================

CONFIG is sampled once a row, in the cycle in which the seam resolver
issues the row's first pass. The partitions and the seam resolver both work
from that copy, so a write takes effect at the next row. Where a write to STATUS clears
ORDER_ERROR in the cycle in which a new order error sets it, the flag is
set. ERROR_STRIPE is written only when ORDER_ERROR goes from 0 to 1.

ROW_CYCLES holds the time of the last completed row only. LINE_OVERRUN
(from release 2.1) records that some row since it was last cleared took longer
than the 1080i line period of 3,700 cycles. It is set in the cycle in which
a row completes whose count, the value that ROW_CYCLES takes in that cycle,
is 3,701 or more. The cycle counter stops at 65,535 rather than wrapping, so
a row longer than its range reads 65,535 in ROW_CYCLES and sets the flag
too. The flag is compared once per row, at its end, so the idle gap between
rows never sets it, however long. Writing STATUS with bit 11 set clears the
flag, and writing 0 to bit 11 leaves it. Where a clear and a set fall in
the same cycle, the flag is set, as for ORDER_ERROR. A core reset clears
it, and the first read after the reset returns it as 0. In releases 1.x and
2.0 bit 11 reads 0.

ID.RELEASE and the IDCODE version are set in metal. Each of their twelve
bits has a tie-high and a tie-low cell of its own and is wired to one of
them, so a later revision changes only the wiring. Releases 1.0 to 1.2 all
read ID 0x4C524301 and IDCODE 0x14C52001, and cannot be told apart by a
register. Release 3.0 reads the values of the 3.0 base, which was never
released.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
Capture-IR loads ``0101``. There is no boundary-scan register, so EXTEST
and SAMPLE/PRELOAD are not implemented and their codes select BYPASS. Outside
Shift-IR and Shift-DR ``tdo`` is driven low; there is no output enable.

=============  ======  =====  ==============================================
instruction    code    DR     function
=============  ======  =====  ==============================================
IDCODE         0001    32     0x34C52001 in the 3.0 base, 0x24C52001 in
                              2.0 and 2.1, 0x14C52001 in 1.x;
                              [31:28] version; selected after TAP reset
MBIST_START    1000    1      Update-DR with 1 requests an MBIST start
MBIST_STATUS   1001    28     capture: [0] done, [1] pass, [2] refused,
                              [3] running, [27:4] fail flags
BYPASS         1111    1      also every other code
=============  ======  =====  ==============================================

Fail flag ``4 + 6k + m`` belongs to macro ``m`` of stripe ``k``:

==  ==========================
m   macro
==  ==========================
0   left candidates, bank 0
1   left candidates, bank 1
2   right candidates, bank 0
3   right candidates, bank 1
4   left working map
5   right working map
==  ==========================

An MBIST start request is accepted when ``STATUS.IDLE`` is high: census
input stops (``cin_ready`` low), and March C- runs on all 24 macros at once.
``done`` rises no earlier than 8 cycles after the last read command, so
every fail flag has arrived, and ``pass`` is high when ``done`` is high and
no fail flag is set. From release 1.1, ``STATUS.MBIST_FAIL`` is high while
any of the 24 fail flags is set. It follows the flags, so it can rise while
a test runs and is final once ``STATUS.MBIST_DONE`` is high. From then on it
is the inverse of the TAP's ``pass`` at every capture. A core reset clears
it with the flags. In release 1.0 bit 10 reads 0. The status word is held in
core-domain registers that stop changing when ``done`` rises, and the TAP
captures it through synchronizers, so a capture after ``done`` reads a
settled word. A test takes about 5,200 cycles. A request while a row is in
flight is refused: ``refused`` is set and nothing else changes, and so is a
request that reaches the core at the edge at which a census word is taken:
that word belongs to a row in flight. From the edge at which a start is
taken, no census word is taken until a core reset. An accepted start clears
``refused``. A request while a test runs or after one has ended is ignored.
After a test the datapath stays stopped until a core reset, which also
clears the MBIST status. The status can be read through the TAP at any time,
because the TAP has its own clock and reset.

Every start needs its own Update-DR of ``MBIST_START`` with bit 0 set. The
request is a level in the tck domain, held until the core acknowledges it. A
core that leaves reset acknowledges a request that is still high without
acting on it, and takes a start only after it has seen the request low. The
TAP raises the request at the rising ``tck`` edge that leaves Update-DR. The
core domain leaves reset three ``core_clk`` edges after ``core_rst_n``
rises, and a request that is high at the fifth edge counts as still high:
one raised less than 4 ``core_clk`` cycles after ``core_rst_n`` rises is
acknowledged without a test, one raised more than 5 cycles after is taken as
a start, and one in between either way. A core reset therefore never starts
a test by itself, whether it comes before the request is acknowledged,
during the test or after it.

Resets
------

=============  ===========  =========================================================
reset          min. length  effect
=============  ===========  =========================================================
core_rst_n     4 core_clk   clears the datapath, the register file, the MBIST controller
                            and the core side of the register port
cfg_rst_n      4 cfg_clk    clears the cfg_clk side of the register port
trst_n         1 tck        clears the TAP to Test-Logic-Reset with IDCODE selected
=============  ===========  =========================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The lengths cover the synchronizer and the
registered reset distribution to the partitions. Each reset can be applied
alone:

* While the core domain is in reset, ``cin_ready`` and ``mo_valid`` are low
  and a register request waits for its acknowledge. A register access that
  the core domain has not performed when the core reset asserts is
  performed after the reset ends, against the reset register values. A
  census or map word in flight is lost, and the source must restart at a
  row's first column after the reset.
* The crossing is a four-phase handshake of levels, not toggles. A reset of
  either side clears its own level, and the other side follows it to low,
  so an access that has completed on both sides is never repeated, and a
  reset never creates an access that the master did not make.
* ``reg_ack`` and ``reg_rdata`` are held in cfg_clk registers, so once
  ``reg_ack`` is high it stays high, with its data, until ``reg_req`` falls,
  whatever the core domain does. The core performs an access about two
  cfg_clk cycles before ``reg_ack`` rises (the acknowledge synchronizer and
  the output register). A core reset that asserts in that window lets the
  access complete with its acknowledge, and a write is then undone by the
  reset. A write that overlaps a core reset therefore takes effect either
  before it, and is cleared, or after it, so a master must write CONFIG
  again after a core reset. Because every register write is idempotent
  (CONFIG is overwritten and STATUS is write-1-to-clear), an access
  performed twice across a reset leaves the same state as one.
* While the cfg side is in reset, ``reg_ack`` is low and requests are
  ignored. An access in flight in the core domain completes there, and its
  acknowledge is dropped. The master repeats the access after the reset.
  After its reset the cfg side takes no request for four cfg_clk cycles,
  and then only once the acknowledge of a cut-off access has fallen.
* A TAP reset leaves a running MBIST running, and its result can be read
  afterwards.
* A core reset during MBIST stops the test at once. The macros can see an
  access within one cycle of their BIST_EN change, which their datasheet
  forbids, so their contents are undefined afterwards. The datapath does not
  rely on them: the right working maps are cleared after every core reset
  and every other memory is written before it is read.

Partition ports
---------------

Every partition port is registered inside the partition. ``stripe_id`` is
tied at the instance.

==============  ===  =====  =======================================================
port            dir  width  function
==============  ===  =====  =======================================================
core_clk        in   1      clock
rst_n           in   1      synchronized core reset
stripe_id       in   2      stripe index ``k``
cs_valid        in   1      census word valid
cs_ready        out  1      census word accepted when both are high
cs_data         in   48     left census [23:0], right census [47:24]
cs_row          in   11     row tag
cs_col          in   11     column tag
ms_valid        out  1      map word valid
ms_ready        in   1      map word taken when both are high
ms_data         out  64     map word, layout as ``mo_data``
ms_row          out  11     row tag
ms_col          out  11     first column of the word
sm_row_ready    out  1      a complete candidate row waits for the solver
sm_cmd_valid    in   1      solver command, one cycle
sm_cmd          in   3      1 claim pass, 2 confirm pass, 3 labelling, 4 output
sm_bounds       in   28     output pass bounds, see below
sm_done         out  1      one cycle when the command has finished
sm_summary      out  26     labelling result, see below
smw_valid       in   1      west seam access
smw_op          in   1      0 read, 1 check
smw_addr        in   9      left pixel index within the stripe
smw_e1          in   6      for a check, ``e1`` of the partner in the west stripe
smw_rvalid      out  1      read data valid
smw_rdata       out  8      ``{state[1:0], d[5:0]}`` of the left pixel
sme_valid       in   1      east seam access
sme_op          in   1      0 read, 1 claim
sme_addr        in   9      right pixel index within the stripe
sme_cd          in   6      for a claim, the disparity ``cd``
sme_rvalid      out  1      read data valid
sme_rdata       out  7      ``{claimed, e1[5:0]}`` of the right pixel
cfg_passes      in   2      CONFIG.PASSES
cfg_margin      in   7      CONFIG.MARGIN
cfg_tolerance   in   1      CONFIG.TOLERANCE
idle            out  1      no row in flight: front end, solver and map FIFO empty
bist_en         in   1      macros in BIST mode
bist_men        in   1      macro enable
bist_wen        in   1      write
bist_ren        in   1      read and compare
bist_addr       in   9      word address
bist_data       in   1      data background: write value, or expected read value
bist_clear      in   1      clears the fail flags
bist_fail       out  6      sticky fail flag of each macro
test_mode       in   1      scan test mode
scan_en         in   1      scan shift enable
scan_in         in   8      scan chain inputs
scan_out        out  8      scan chain outputs
==============  ===  =====  =======================================================

Solver commands
~~~~~~~~~~~~~~~

The seam resolver drives every partition with the same command in the same
cycle. A command is given only after ``sm_row_ready`` (for the first pass of
a row) or ``sm_done`` of the previous command, from all four partitions. The
sequence for one row is ``P - 1`` claim passes, one confirm pass, one
labelling pass and one output pass, with seam accesses between commands. Seam
accesses are made only between ``sm_done`` and the next command.

A command is ``sm_cmd_valid`` high for one cycle with ``sm_cmd`` 1 to 4. A
command given before ``sm_done`` of the previous one, or with another code,
breaks the protocol and has no defined effect. The RTL reports one that
reaches the solver while a pass runs with an assertion.

The partition samples its settings in the cycle of a command and ignores
these inputs in every other cycle, so they may change at any time:

===================================  ==========================================
input                                sampled
===================================  ==========================================
``cfg_margin``, ``cfg_tolerance``    with the row's first claim command; the
                                     whole row, its seam checks included,
                                     works from that copy
``cfg_passes``                       the same; the commands set the number of
                                     passes, and ``cfg_passes`` serves only
                                     the RTL's assertion on the command order
``sm_bounds``                        with the output command
===================================  ==========================================

The next command may be given in the cycle after the last seam access. The
partition starts the pass once every access in flight has completed, so the
pass sees every check and claim made before its command, and the data of a
read still returns 5 cycles after the request.

The left-map state in ``smw_rdata[7:6]`` is 0 pending, 1 valid, 2 valid by
seam, 3 invalid. A check applies the seam left-check rule of the design specification to
the pixel with the given ``e1``: it changes only a pending pixel whose
partner lies in the west stripe (``d`` greater than the pixel's index), and
leaves every other pixel as it is. A claim writes a claim with ``cd`` to the
right pixel, in place of any claim it holds. Reads return data on
``smw_rvalid`` or ``sme_rvalid`` exactly 5 cycles after the request, and a
read sees every earlier check or claim.
One access per port can be made every cycle. Accesses may repeat an address
in consecutive cycles or at any distance: every west read and check sees
every earlier check, and every east read every earlier claim.

After a labelling pass ``sm_summary`` holds, until the next command:

=======  ===========================================
bits     field
=======  ===========================================
0        the stripe's left map has a valid entry
6:1      disparity of its first (westmost) valid entry
12:7     disparity of its last (eastmost) valid entry
13       the stripe's right map has a valid entry
19:14    first valid right disparity
25:20    last valid right disparity
=======  ===========================================

With the output command, ``sm_bounds`` gives the nearest valid disparity
outside the stripe, each as ``{exists, d[5:0]}``: [6:0] left map west,
[13:7] left map east, [20:14] right map west, [27:21] right map east.

MBIST port
~~~~~~~~~~

The port is registered on entry, so the macros see a command two cycles
after the controller drives it. ``bist_en`` switches every macro to its BIST
pins. The controller keeps ``bist_men`` low for two cycles before it changes
``bist_en`` and for two cycles after, and the collar also holds every
macro's enables low in the cycle in which its BIST_EN changes and in the
cycle after. ``bist_en`` falls once the last read has drained, before
``done`` rises, and the datapath stays stopped until a core reset. A read with ``bist_ren`` compares all
data bits of each macro against ``bist_data`` once the read data is
registered, and sets that macro's fail flag on a difference. The fail flags
reach ``bist_fail`` four cycles after the read command enters the port. The
two-port macros are written through port B's BIST pins and read through
port A's, as the solver uses them.

At the port, a command given in the cycle in which ``bist_en`` changes, or in
the cycle after, is dropped: a write does not take effect and a read sets no
flag. A command is a write with ``bist_men`` and ``bist_wen`` high, and a read
with ``bist_men`` and ``bist_ren`` high. With ``bist_men`` low, ``bist_wen``
and ``bist_ren`` are ignored: no macro is written or read and no fail flag
changes. ``bist_clear`` acts without ``bist_men``.
