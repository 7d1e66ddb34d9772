lrc_stripe run 02: hold at the memory inputs
============================================

With leaf clusters of 7 (so a lockup latch added after the tree finds room on
its source's leaf net), fast-corner hold fell from +0.100 ns at global route
to +0.006 ns after detailed routing. Every path near the limit ended on a
memory input::

    u_cand_banks.u_right_bank1.u_macro/A_DIN[19]   0.75   0.75   0.01 (MET)
    u_cand_banks.u_right_bank1.u_macro/A_DIN[3]    0.74   0.77   0.03 (MET)
    u_cand_banks.u_right_bank0.u_macro/A_DIN[0]    0.81   0.86   0.05 (MET)

Routing took about 0.09 ns of hold there. Two fixes were tried:

========================================  =========  =========  ============
setting                                   hold fast  setup      cell area
========================================  =========  =========  ============
hold margin 0.1 ns (run 02a)              +0.006     +0.275     --
hold margin 0.2 ns everywhere (02b)       +0.119     +0.299     585,937 um2
0.2 ns hold uncertainty at memory         +0.022     +0.296     548,310 um2
clock pins, margin 0.1 ns (02c)
========================================  =========  =========  ============

The global margin padded every short scan path and cost 37,600 um2 (88% of
the free core). The uncertainty on the memories' clock pins costs nothing
measurable and stays in the layout's constraints only; the flow's reported
hold for 02c includes the extra 0.15 ns. Sign-off read +0.279 ns of setup and
+0.115 ns of hold for 02c, and still failed on one unbuffered ``scan_in`` port
(repair had removed the buffer added by the scan script, so these buffers are
now kept with dont_touch) and on the clock's driving cell, which the port
limits give as ``sg13g2_buf_4``.
