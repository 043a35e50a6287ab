# Speed grade of the eight-channel derivative: clk_core at 150 MHz, every other
# clock, mode, port budget, IR drop, layer and rate per channel as demod8.
kind = "block"
kit = "ihp-sg13g2"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core*"]
modes = ["func", "capture"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_fe*"]
modes = ["func", "capture"]
period_ns = 9.765
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = ["pclk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["fe_valid", "fe_tag*", "fe_data*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["sym_ready"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["sym_valid", "sym_tag*", "sym_i*", "sym_q*"]
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_channel_msym_per_s"
min = 5.361
