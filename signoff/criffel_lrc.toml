include = "signoff/criffel_lrc.limits.toml"
design = "designs/criffel_lrc.json"

# the run whose activity gives power: one of the bench's runs, or plusargs
# such as -D power_run=+test=paced
[vars]
power_run = "test=workload"

[files]
synth = "build/criffel_lrc/synth/criffel_lrc.v"
def = "build/criffel_lrc/6_final.def"
gds = "build/criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/base/6_final.gds"

[[macro]]
name = "lrc_stripe"
lef = "build/criffel_lrc/stripe/lrc_stripe.lef"
gds = "build/criffel_lrc/stripe/lrc_stripe.gds"
lib = { slow = "build/criffel_lrc/stripe/lrc_stripe_slow.lib", typical = "build/criffel_lrc/stripe/lrc_stripe_typ.lib", fast = "build/criffel_lrc/stripe/lrc_stripe_fast.lib" }

# the project's fault models, which pass every pin through unless a run arms one
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_1p512x32_fault.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/sram_2p512x16_fault.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[mode]]
name = "func"
sdc = ["constraints/criffel_lrc_func.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/criffel_lrc_mbist.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/criffel_lrc_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/criffel_lrc_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock-tree branches of the scan chains"

[[timing.port]]
name = "tms"
input_ns = [0.0, 20.0]
[[timing.port]]
name = "tdi"
input_ns = [0.0, 20.0]
[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 11.0]

[power]
workload = "$power_run"

# test modes: test_mode takes every reset pin straight to the flops, and all
# clocks come from the tester at one period, so reset and scan paths cross
# without synchronizers by design
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "cfg_rst_n", "trst_n"]
reason = "test_mode selects the reset pins directly; the tester holds them inactive through shift and capture"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["u_reg_file.xfer_rdata", "u_reg_port.xfer_we", "u_reg_port.xfer_wdata", "u_reg_port.xfer_addr"]
reason = "in shift and capture every clock runs from the tester at one period and phase"

# resets: asynchronous assertion, two-stage synchronous release in each domain
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core_rst_n"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2"]
reason = "core reset pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset.sync_stage1", "u_cfg_reset.sync_stage2"]
reason = "register-port reset pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["trst_n"]
to = ["u_tap_reset.sync_stage1", "u_tap_reset.sync_stage2"]
reason = "TAP reset pin, released through its synchronizer"

# handshakes and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.fail_flags", "u_mbist.refused", "u_mbist.running", "u_mbist.start_ack", "u_reg_file.xfer_ack", "u_reg_port.xfer_req", "u_tap.mbist_start_req"]
reason = "four-phase register handshake, MBIST start request and MBIST status levels, each through two stages; the status is frozen before done rises"

# register data held stable while the handshake crosses
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_we", "u_reg_port.xfer_wdata", "u_reg_port.xfer_addr"]
reason = "request fields held by the cfg side from before the request rises until the acknowledge returns; captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.xfer_rdata"]
reason = "read data held by the core side from before the acknowledge rises until the request falls; captured after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["cin_data", "reg_wdata"]
reason = "cin_data[63:50] are zero by the interface and ignored; write-data bits that no register field holds are dropped"

# release 3.0 power recovery: the sign-off's sum at the top, and the row time
# that the gates and suppressed accesses may cost
[[goal]]
figure = "power_mw"
max = 170

[[goal]]
figure = "bench_row_cycles"
max = 2840
