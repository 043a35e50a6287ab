# Functional mode: clk_core, clk_fe and pclk, asynchronous to each other

# Test controls are low in functional use, so the OCCs and the pclk test mux
# pass the functional clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports occ_core_en]
set_case_analysis 0 [get_ports occ_fe_en]

# Clocks
# Each period is the level's own, put in the environment by the Makefile and
# by sign-off. There is no default, because one would time a level at another
# level's clock.
set clock_period(clk_core) $::env(CLK_CORE_PERIOD_NS)
set clock_period(clk_fe) $::env(CLK_FE_PERIOD_NS)
set clock_period(pclk) $::env(PCLK_PERIOD_NS)

# Setup uncertainty is 3% of the period, rounded up to the picosecond. The
# 0.1 ps taken off first absorbs the period's own rounding (6.667 ns gives
# 0.200 ns, 7.272 ns gives 0.219 ns).
foreach clock [array names clock_period] {
  set setup_uncertainty($clock) [expr {ceil(30.0 * $clock_period($clock) - 0.1) / 1000.0}]
}

create_clock -name clk_core -period $clock_period(clk_core) [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fe -period $clock_period(clk_fe) [get_ports clk_fe]
set_clock_uncertainty -setup $setup_uncertainty(clk_fe) [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

create_clock -name pclk -period $clock_period(pclk) [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty(pclk) [get_clocks pclk]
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
set_max_delay $clock_period(clk_core) -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $clock_period(clk_core) -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# A raw reset is asserted asynchronously and released through its domain's
# synchronizer, so it has no input delay. Its wires are held to one period of
# that domain, with no hold check.
foreach {reset clock} {core_rst_n clk_core fe_rst_n clk_fe presetn pclk} {
  set_max_delay $clock_period($clock) -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# Crossings
# Gray ring pointers, configuration held behind a synchronized toggle, and
# status requests cross between the three clocks. Each crossing is held to the
# period of the faster clock of its pair, which keeps the skew between Gray
# bits and between held data bits under one capture period, and has no hold check.
foreach {from to} {
  clk_core clk_fe
  clk_fe clk_core
  clk_core pclk
  pclk clk_core
  clk_fe pclk
  pclk clk_fe
} {
  set bound [expr {min($clock_period($from), $clock_period($to))}]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
