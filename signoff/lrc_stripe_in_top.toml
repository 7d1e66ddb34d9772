# the partition tested where it stands, in the top-level testbench, for the
# power breakdown: each instance's activity on the partition's final netlist
include = "signoff/lrc_stripe.limits.toml"
design = "build/power/designs/lrc_stripe_$power_instance.json"

[vars]
power_instance = "u_stripe0"
power_run = "test=workload"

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
workload = "$power_run"
