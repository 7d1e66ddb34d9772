criffel_lrc run 04: the partition's own views
=============================================

The partition's abstract and timing views replaced the stand-in. Two faults
appeared.

Scan repair after the tree stopped::

    Error: cts.tcl, 90 scan: no clock net with room in branch clkbuf_leaf_0_cfg_clk

Before the tree the shared scan script takes every ungated register as one
branch, whatever its clock, so cfg_clk registers were spread over the chains
and each needed a lockup on a leaf net that was already full. The top's
hooks now name a branch by its clock port as well, so the stitch keeps the
cfg_clk registers together in one place of a chain.

Flat timing in shift and capture then missed hold across the two domains::

    u_reg_port.xfer_req$_DFFE_PP0P_/CLK      0.27 (cfg_clk)
    u_reg_file.u_req_sync.sync_stage1/CLK    2.00 (core_clk)
    slack                                   -1.21 (VIOLATED)

The tester drives core_clk and cfg_clk from one clock in those modes, but the
cfg_clk tree (69 registers) had 0.3 ns of latency against 1.9 ns for
core_clk. The clock hook now delays cfg_clk's root by buffers until its mean
latency is within 0.15 ns of core_clk's (13 to 14 buffers). The flow's
constraints time the two clocks as synchronous, so that hold is also
repaired for the scan input into a cfg_clk register, which the functional
crossing exceptions had hidden; sign-off's functional modes keep the bounded
crossings.

========================  ==========  ==========
flat hold, worst          before      after
========================  ==========  ==========
shift, slow               -1.206 ns   +0.150 ns
shift, fast               -0.599 ns   +0.046 ns
capture, slow             -1.206 ns   +0.198 ns
========================  ==========  ==========

A buffer ahead of each partition's clock pin was tried and removed: with
the partition's later views it put their port registers 0.24 ns after the
top's.
