# Six-channel level, release 1.3: the current RTL at N_MULT = 12, laid out
# by make LEVEL=demod
include = "signoff/demod.limits.toml"
design = "design.json"

[vars]
layout = "build/demod"

[files]
synth = "$layout/synth/demod.v"
def = "$layout/final/demod.def"
gds = "$layout/final/demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "7.272", CLK_FE_PERIOD_NS = "9.765", PCLK_PERIOD_NS = "20.0", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD_NS = "7.272", CLK_FE_PERIOD_NS = "9.765", PCLK_PERIOD_NS = "20.0", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_CORE_PERIOD_NS = "7.272", CLK_FE_PERIOD_NS = "9.765", PCLK_PERIOD_NS = "20.0", SCAN_CLK_PERIOD_NS = "40.0" }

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

# Tester timing: the tester changes its inputs 20 ns after each rising edge of
# scan_clk, within 2 ns, and strobes its outputs 5 ns before the next rising
# edge, counted from the mean clock arrival like every other port budget.
# scan_in and scan_out in shift, and the APB ports in capture, where the pclk
# domain captures on scan_clk.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [18.0, 22.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [5.0, 5.0]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["capture"]
input_ns = [18.0, 22.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["capture"]
output_ns = [5.0, 5.0]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned, so the byte address bits are ignored, and no register has a field above bit 25"

# Crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_update", "u_apb_regs.count_request", "u_apb_regs.fe_update", "u_core_cfg_rx.active", "u_core_cfg_rx.request", "u_core_cfg_rx.taken", "u_fe_cfg_rx.active", "u_fe_cfg_rx.count_answer", "u_fe_cfg_rx.request", "u_fe_cfg_rx.taken", "u_fe_cond.overflow", "u_ring_ptr.core_hold", "u_ring_ptr.read_gray", "u_ring_ptr.write_gray", "u_tag_monitor.flag"]
reason = "update and request toggles, their acknowledges, sticky flags and level status bits, and the Gray-coded ring pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ch_gain", "u_apb_regs.dc_shift", "u_apb_regs.clear", "u_apb_regs.loop", "u_apb_regs.ch_qam256", "u_apb_regs.ch_enable", "u_fe_cfg_rx.count_held"]
reason = "configuration held in the register file, taken by the core and front end on a synchronized update toggle, and the bad-tag count held until its synchronized answer; a write waits until the previous update was taken"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fe_rst_n", "presetn"]
to = ["u_core_rst_sync.stage1", "u_core_rst_level.stage1", "u_fe_rst_sync.stage1", "u_fe_rst_sync.stage2", "u_ring_ptr.u_fe_rst_core_sync.stage1", "u_ring_ptr.u_fe_rst_sync.stage1", "u_apb_rst_sync.stage1", "u_apb_rst_sync.stage2"]
reason = "fe_rst_n and presetn are asserted asynchronously and released through a two-flop synchronizer, and core_rst_n is taken through two flops both ways, in every domain that each clears or that watches it"

# Crossings in capture mode
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "fe_rst_n", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "sym_ready", "fe_data", "fe_tag", "fe_valid", "occ_core_en", "occ_fe_en", "u_apb_regs.*", "u_ring_ptr.*", "u_fe_cfg_rx.*", "u_core_cfg_rx.*", "u_fe_cond.*", "u_tag_monitor.*"]
reason = "in capture the tester holds every input and reset static and fires one OCC per pattern, so nothing crosses between the capture clocks or from an input while the two pulses are given"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Restarts, front-end and core resets and FIFO stops, each checked against a
# channel's first visit after a fresh enable, and the gap before a ready
# channel's visit once the chosen channel is disabled (tests/restart.sh runs
# the same bench with the simulator, beside the reset edge bench)
[[extra_bench]]
top = "restart_tb"
files = ["tests/restart_tb.sv", "tests/clock_period.sv"]
plusargs = ["+test=fresh_restart", "+test=restart_chosen", "+test=restart_presetn", "+test=stall_fe_reset",
            "+test=stall_restart", "+test=stall_enable_other", "+test=quick_restart", "+test=core_reset",
            "+test=disable_chosen"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow after the floorplan"

[power]
workload = "test=workload"

# Area recovery of release 1.3 against release 1.2 (run r12): 5% less cell
# area, a die at 53% of its own layout, no more power than 2% over r12's and
# no more cells at synthesis
[[goal]]
figure = "cell_area_um2"
max = 1007600

[[goal]]
figure = "die_area_um2"
max = 3430000

[[goal]]
figure = "power_mw"
max = 65.90

[[goal]]
figure = "synth_cells"
max = 60012

# Ports and their order along each edge are release 1.2's. The outline is
# 1.3's own, smaller at the same 1.6:1, so the pins keep their edges and order
# but not their positions along each edge.
[frozen]
start = "build/release-1.2/build/demod-1.2/final/demod.def"
keep = ["ports", "pin_order"]
reason = "release 1.3 keeps release 1.2's ports and the edge and order of every pin; its outline is sized at 53% of its own layout, so the die and the pin positions along each edge change"
