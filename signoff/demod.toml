include = "signoff/demod.limits.toml"
design = "design.json"

[files]
synth = "build/demod/synth/demod.v"
def = "build/demod/final/demod.def"
gds = "build/demod/final/demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The OCC control flops keep their raw functional clock in shift mode, so the
# shift constraints define clk_core and clk_fe too, at their own periods.
[[timing.clock]]
name = ["clk_core*"]
modes = ["shift"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = ["clk_fe*"]
modes = ["shift"]
period_ns = 9.765
uncertainty_ns = [0.05, 0.293]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow after the floorplan"

[power]
workload = "test=workload"
