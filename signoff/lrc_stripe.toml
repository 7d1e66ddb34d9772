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

# the partition's own bench drives its ports directly: MBIST port timing, the
# collar's hold around BIST_EN changes, bank ping-pong and seam reads
[[extra_bench]]
top = "lrc_stripe_tb"
files = ["tb/lrc_stripe_tb.sv"]
plusargs = ["+test=mbist", "+test=rows", "+test=bist_enable", "+test=seam", "+test=sampling"]
