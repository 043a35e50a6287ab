# Speed grade of the eight-channel level at 150 MHz: the same RTL, ports,
# pins, modes and targets as demod8 with clk_core at 6.667 ns, laid out in
# build/demod8_150 by make DESIGN=design8_150.json BUILD=build/demod8_150.
include = "signoff/demod8_150.limits.toml"
name = "demod8_150"
design = "design8_150.json"

# The plan's size of the derivative: release 1.2's 60,012 cells with the
# three-cycle schedule, eight rings and their front end (about 78,000)
cells = 78000

[vars]
layout = "build/demod8_150"

[files]
synth = "$layout/synth/demod.v"
def = "$layout/final/demod.def"
gds = "$layout/final/demod.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "6.667", CLK_FE_PERIOD_NS = "9.765", PCLK_PERIOD_NS = "20.0", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD_NS = "6.667", CLK_FE_PERIOD_NS = "9.765", PCLK_PERIOD_NS = "20.0", SCAN_CLK_PERIOD_NS = "40.0" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_CORE_PERIOD_NS = "6.667", CLK_FE_PERIOD_NS = "9.765", PCLK_PERIOD_NS = "20.0", SCAN_CLK_PERIOD_NS = "40.0" }

# Size and power of the derivative: the six-channel engine's 0.600 mm2 and
# 10.77 mW per channel (run r12, 64.628 mW on six channels), times eight
[[goal]]
figure = "die_area_um2"
max = 4800000

[[goal]]
figure = "power_mw"
max = 86.17

# The swap costs 10 dead cycles a visit, as in demod8. The bench allows the
# interface's 12, so a retiming that cost the swap two cycles would still meet
# the rate goal; this holds the speed grade to 10.
[[goal]]
figure = "bench_dead_cycles"
max = 10

# The OCC control flops keep their raw functional clock in shift mode, so the
# shift constraints define clk_core and clk_fe too, at their own periods.
[[timing.clock]]
name = ["clk_core*"]
modes = ["shift"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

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
from = ["u_apb_regs.core_update", "u_apb_regs.fe_update", "u_core_cfg_rx.active", "u_core_cfg_rx.request", "u_core_cfg_rx.taken", "u_fe_cfg_rx.active", "u_fe_cfg_rx.request", "u_fe_cfg_rx.taken", "u_fe_cond.overflow", "u_ring_ptr.core_hold", "u_ring_ptr.read_gray", "u_ring_ptr.write_gray"]
reason = "update and request toggles, their acknowledges, overflow flags and level status bits, and the Gray-coded ring pointers, each into a two-flop synchronizer"

# Every tag is a channel at eight channels, so the tag monitor, its flag and
# the count handshake are not built.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ch_gain", "u_apb_regs.dc_shift", "u_apb_regs.clear", "u_apb_regs.loop", "u_apb_regs.ch_qam256", "u_apb_regs.ch_enable"]
reason = "configuration held in the register file, taken by the core and front end on a synchronized update toggle; a write waits until the previous update was taken"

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
from = ["core_rst_n", "fe_rst_n", "presetn", "paddr", "psel", "penable", "pwrite", "pwdata", "sym_ready", "fe_data", "fe_tag", "fe_valid", "occ_core_en", "occ_fe_en", "u_apb_regs.*", "u_ring_ptr.*", "u_fe_cfg_rx.*", "u_core_cfg_rx.*", "u_fe_cond.*"]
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
