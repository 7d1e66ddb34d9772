include = "signoff/criffel_lrc.limits.toml"
design = "designs/criffel_lrc.json"

[files]
synth = "build/criffel_lrc/synth/criffel_lrc.v"
def = "build/criffel_lrc/6_final.def"
gds = "build/criffel_lrc/flow/results/ihp-sg13g2/criffel_lrc/base/6_final.gds"

[[macro]]
name = "lrc_stripe"
lef = "build/criffel_lrc/stripe/lrc_stripe.lef"
gds = "build/criffel_lrc/stripe/lrc_stripe.gds"
lib = { slow = "build/criffel_lrc/stripe/lrc_stripe_slow.lib", typical = "build/criffel_lrc/stripe/lrc_stripe_typ.lib", fast = "build/criffel_lrc/stripe/lrc_stripe_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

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
output_ns = [0.0, 8.0]

[power]
workload = "test=workload"

# the kit's extra rules on a 7 mm2 die take over an hour; they run at release
[decks]
extra_rules = false
