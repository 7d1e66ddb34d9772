include = "signoff/lrc_stripe.limits.toml"
design = "designs/lrc_stripe.json"

[files]
synth = "build/lrc_stripe/lrc_stripe.v"
def = "build/lrc_stripe/lrc_stripe_final.def"
gds = "build/lrc_stripe/lrc_stripe.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lrc_stripe_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lrc_stripe_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrc_stripe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lrc_stripe_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the layout flow after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock-tree branches on the scan chains"

[power]
workload = "test=workload"

# partition pins: half the period less 0.4 ns of boundary wire on each side
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.1, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 19.6]
output_ns = [0.0, 19.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.1, 9.6]
output_ns = [0.0, 9.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["cfg_passes", "cs_col"]
reason = "the solver commands name claim and confirm passes, so the pass count is not needed inside the partition, and the census column order is checked at the top, so the front end counts columns itself"

# the top-level testbench, with the partition as dut.u_stripe0 and the other
# three copies beside it: census order, register port, resets and the TAP
[[extra_bench]]
top = "criffel_lrc_tb"
files = ["rtl/criffel_lrc.v", "rtl/lrc_census_demux.v", "rtl/lrc_fifo.v", "rtl/lrc_mbist_ctrl.v",
         "rtl/lrc_output_arbiter.v", "rtl/lrc_reg_file.v", "rtl/lrc_reg_port.v", "rtl/lrc_reset_sync.v",
         "rtl/lrc_revision.v", "rtl/lrc_seam_resolver.v", "rtl/lrc_sync.v", "rtl/lrc_tap.v",
         "rtl/lrc_top_idle.v", "rtl/lrc_top_seam_lane.v", "tb/criffel_lrc_tb.sv"]
plusargs = ["+test=workload", "+test=slant", "+test=seams", "+test=stalls +seed=1", "+test=stalls +seed=2",
            "+test=order", "+test=regs", "+test=config", "+test=resets", "+test=mbist",
            "+test=mbist_status"]

# release 3.0 power recovery: the partition's own sign-off power
[[goal]]
figure = "power_mw"
max = 35
