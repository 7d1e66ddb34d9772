lrc_stripe run 04: port buffers and antennas
============================================

Run 04 (the lockup fix of run 03, rebuilt from a clean folder) passed timing,
layout, DRC and LVS at sign-off, apart from the port entries that the sign-off
configuration still lacks. Its timing views showed input pins of up to 50 fF
(``cs_valid``). Global placement had drawn the buffers that the flow puts on
every port towards their loads:

======================================  ==========  ==========
distance from pin to its port buffer    run 04      run 05
======================================  ==========  ==========
median                                  98 um       4 um
largest                                 1,268 um    58 um
``cs_valid`` pin capacitance, slow      49.8 fF     4.4 fF
======================================  ==========  ==========

The place stage now moves each port buffer beside its pin after global
placement, and the clock-tree stage does so again after timing repair, which
had moved a few back. The scan ports' own buffers are kept with dont_touch.

The rebuilt layout then failed sign-off's antenna check on one net::

    net6471 on Metal3 at u_cand_banks.u_left_bank1.u_macro/A_ADDR[8]
    (ratio 230.12, at most 200.00)

The router's own check had found nothing. The memory's LEF gives the metal
inside its pins (10.4 um2 of Metal2 on ``A_ADDR[8]``, a ratio of about 50),
which the router leaves out. After detailed routing the flow now repairs
antennas again with a margin of 30%; in the final layout that put jumpers on
36 nets, and sign-off's check passed.

Sign-off of run 04, before these fixes:

================================  ============
figure                            run 04
================================  ============
setup WNS, func, slow             +0.259 ns
hold WNS, fast                    +0.097 ns
cell area                         548,393 um2
IR drop (limit 0.32%)             0.073%
router violations                 0
DRC, LVS                          pass
================================  ============
