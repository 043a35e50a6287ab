# Shift mode: scan_clk at every scan flop

# test_mode and scan_en high: both OCC muxes and the pclk test mux select
# scan_clk, and every scan flop takes its SCD input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
# Each period is the level's own, put in the environment by the Makefile and
# by sign-off. There is no default, because one would time a level at another
# level's clock.
set clock_period(scan_clk) $::env(SCAN_CLK_PERIOD_NS)
set clock_period(clk_core) $::env(CLK_CORE_PERIOD_NS)
set clock_period(clk_fe) $::env(CLK_FE_PERIOD_NS)

# Setup uncertainty is 3% of the period, rounded up to the picosecond. The
# 0.1 ps taken off first absorbs the period's own rounding (6.667 ns gives
# 0.200 ns, 7.272 ns gives 0.219 ns).
foreach clock [array names clock_period] {
  set setup_uncertainty($clock) [expr {ceil(30.0 * $clock_period($clock) - 0.1) / 1000.0}]
}

create_clock -name scan_clk -period $clock_period(scan_clk) [get_ports scan_clk]
set_clock_uncertainty -setup $setup_uncertainty(scan_clk) [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The functional clocks keep running during shift and reach only the OCCs'
# control flops, which hold the pulse gates shut while scan_en is high.
create_clock -name clk_core -period $clock_period(clk_core) [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty(clk_core) [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fe -period $clock_period(clk_fe) [get_ports clk_fe]
set_clock_uncertainty -setup $setup_uncertainty(clk_fe) [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

source [file join [file dirname [info script]] common.sdc]

# Tester ports
# The tester changes scan_in 20 ns after each rising edge of scan_clk, within
# 2 ns, and strobes scan_out 5 ns before the next rising edge. Like every port
# budget of the block, both count from the mean arrival of the clock at the
# registers. Hold is checked against those edges like any other clocked port.
set tester_clock [at_mean_arrival scan_clk]
set_input_delay {*}$tester_clock -max 22.0 [get_ports scan_in*]
set_input_delay {*}$tester_clock -min 18.0 [get_ports scan_in*]
set_output_delay {*}$tester_clock -max 5.0 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min 5.0 [get_ports scan_out*]

# The other inputs reach only the D pins that scan_en deselects, or the reset
# pins, and the tester holds them still through every shift cycle. Each keeps a
# bound of a quarter of the scan_clk period, with no hold check, and the
# functional outputs likewise.
set held_bound [expr {$clock_period(scan_clk) / 4.0}]
set held_in [get_ports {fe_valid fe_tag* fe_data* sym_ready paddr* psel penable pwrite pwdata* core_rst_n fe_rst_n presetn occ_core_en occ_fe_en}]
set_max_delay $held_bound -ignore_clock_latency -from $held_in
set_false_path -hold -from $held_in
set held_out [get_ports {sym_valid sym_tag* sym_i* sym_q* prdata* pready pslverr irq}]
set_max_delay $held_bound -ignore_clock_latency -to $held_out
set_false_path -hold -to $held_out
