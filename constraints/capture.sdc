# Capture mode: clk_core and clk_fe from their OCCs at the functional period,
# scan_clk on the pclk domain

# test_mode high and scan_en low: the OCCs pass their pulse gates, the pclk
# test mux selects scan_clk, and every scan flop takes its D input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name clk_core -period 7.272 [get_ports clk_core]
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fe -period 9.765 [get_ports clk_fe]
set_clock_uncertainty -setup 0.293 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fe]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

source [file join [file dirname [info script]] common.sdc]

# Tester ports
# The pclk domain captures on scan_clk from the tester, which changes the APB
# inputs 20 ns after each rising edge of scan_clk, within 2 ns, and strobes the
# APB outputs 5 ns before the next rising edge, counted as in shift.
set tester_clock [at_mean_arrival scan_clk]
set apb_in [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_out [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$tester_clock -max 22.0 $apb_in
set_input_delay {*}$tester_clock -min 18.0 $apb_in
set_output_delay {*}$tester_clock -max 5.0 $apb_out
set_output_delay {*}$tester_clock -min 5.0 $apb_out

# The OCC pulses come from the functional clocks, which have no relation to the
# tester's edges. The tester holds the sample and ready inputs still from before
# scan_en falls until after the pulses, and strobes the symbol outputs only
# after them. scan_in reaches only the scan inputs that scan_en deselects here,
# and scan_out is strobed in the next shift. Each of these ports is held to one
# period of the clock it meets, with no hold check.
foreach {ports period} {
  {fe_valid fe_tag* fe_data*} 9.765
  {sym_ready} 7.272
  {scan_in*} 7.272
} {
  set_max_delay $period -ignore_clock_latency -from [get_ports $ports]
  set_false_path -hold -from [get_ports $ports]
}
foreach {ports period} {
  {sym_valid sym_tag* sym_i* sym_q*} 7.272
  {scan_out*} 7.272
} {
  set_max_delay $period -ignore_clock_latency -to [get_ports $ports]
  set_false_path -hold -to [get_ports $ports]
}

# Resets
# In both test modes the raw resets reach every flop of their domain past the
# synchronizers. The tester moves them only during shift, so here they are
# held to one period of the fastest clock they reach, with no hold check.
foreach {reset period} {core_rst_n 7.272 fe_rst_n 9.765 presetn 40.0} {
  set_max_delay $period -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# OCC enables
# occ_core_en and occ_fe_en are set before scan_en falls and read by the OCCs
# only after it has been synchronized. They are held to one period of their
# clock, with no hold check.
foreach {enable period} {occ_core_en 7.272 occ_fe_en 9.765} {
  set_max_delay $period -ignore_clock_latency -from [get_ports $enable]
  set_false_path -hold -from [get_ports $enable]
}

# Crossings
# One OCC gives its pulses in a pattern, so no path between the capture clocks
# is captured at speed. Each keeps a bound of the faster period of its pair,
# with no hold check.
foreach {from to bound} {
  clk_core clk_fe 7.272
  clk_fe clk_core 7.272
  clk_core scan_clk 7.272
  scan_clk clk_core 7.272
  clk_fe scan_clk 9.765
  scan_clk clk_fe 9.765
} {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
