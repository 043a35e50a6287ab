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
set held_in [get_ports {fe_valid fe_tag* fe_data* sym_ready paddr* psel penable pwrite pwdata* core_rst_n fe_rst_n presetn occ_core_en occ_fe_en}]
set_max_delay 10.0 -ignore_clock_latency -from $held_in
set_false_path -hold -from $held_in
set held_out [get_ports {sym_valid sym_tag* sym_i* sym_q* prdata* pready pslverr irq}]
set_max_delay 10.0 -ignore_clock_latency -to $held_out
set_false_path -hold -to $held_out
