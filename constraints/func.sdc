# Functional mode: clk_core, clk_fe and pclk, asynchronous to each other

# Test controls are low in functional use, so the OCCs and the pclk test mux
# pass the functional clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports occ_core_en]
set_case_analysis 0 [get_ports occ_fe_en]

# Clocks
create_clock -name clk_core -period 7.272 [get_ports clk_core]
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fe -period 9.765 [get_ports clk_fe]
set_clock_uncertainty -setup 0.293 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

source [file join [file dirname [info script]] common.sdc]

# Samples
set samples [get_ports {fe_valid fe_tag* fe_data*}]
set_input_delay {*}[at_mean_arrival clk_fe] -max 4.4 $samples
set_input_delay {*}[at_mean_arrival clk_fe] -min 0.0 $samples

# Symbols
set_input_delay {*}[at_mean_arrival clk_core] -max 3.3 [get_ports sym_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports sym_ready]
set symbols [get_ports {sym_valid sym_tag* sym_i* sym_q*}]
set_output_delay {*}[at_mean_arrival clk_core] -max 2.9 $symbols
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $symbols

# APB
set apb_in [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_out [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_in
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_in
set_output_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_out
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_out

# Scan ports
# Nothing drives or reads the chains in this mode and the specification gives
# them no budget, so each scan input and output is held to one core period,
# with no hold check.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 7.272 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# A raw reset is asserted asynchronously and released through its domain's
# synchronizer, so it has no input delay. Its wires are held to one period of
# that domain, with no hold check.
foreach {reset period} {core_rst_n 7.272 fe_rst_n 9.765 presetn 20.0} {
  set_max_delay $period -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# Crossings
# Gray ring pointers, configuration held behind a synchronized toggle, and
# status requests cross between the three clocks. Each crossing is held to the
# period of the faster clock of its pair, which keeps the skew between Gray
# bits and between held data bits under one capture period, and has no hold check.
foreach {from to bound} {
  clk_core clk_fe 7.272
  clk_fe clk_core 7.272
  clk_core pclk 7.272
  pclk clk_core 7.272
  clk_fe pclk 9.765
  pclk clk_fe 9.765
} {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
