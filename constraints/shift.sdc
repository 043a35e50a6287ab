# Shift mode: scan_clk at every scan flop

# test_mode and scan_en high: both OCC muxes and the pclk test mux select
# scan_clk, and every scan flop takes its SCD input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The functional clocks keep running during shift and reach only the OCCs'
# control flops, which hold the pulse gates shut while scan_en is high.
create_clock -name clk_core -period 7.272 [get_ports clk_core]
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fe -period 9.765 [get_ports clk_fe]
set_clock_uncertainty -setup 0.293 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

source [file join [file dirname [info script]] common.sdc]

# Tester ports
# The tester drives every input and strobes every output on scan_clk, and the
# specification gives no budget in this mode. Each port is held to a quarter
# of the scan_clk period, with no hold check.
set tester_in [get_ports {scan_in* fe_valid fe_tag* fe_data* sym_ready paddr* psel penable pwrite pwdata* core_rst_n fe_rst_n presetn occ_core_en occ_fe_en}]
set_max_delay 10.0 -ignore_clock_latency -from $tester_in
set_false_path -hold -from $tester_in
set_max_delay 10.0 -ignore_clock_latency -to [all_outputs]
set_false_path -hold -to [all_outputs]
