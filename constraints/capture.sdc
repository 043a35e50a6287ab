# Capture mode: clk_core and clk_fe from their OCCs at the functional period,
# scan_clk on the pclk domain

# test_mode high and scan_en low: the OCCs pass their pulse gates, the pclk
# test mux selects scan_clk, and every scan flop takes its D input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Clocks
# Each period is the level's own, put in the environment by the Makefile and
# by sign-off. There is no default, because one would time a level at another
# level's clock.
set clock_period(clk_core) $::env(CLK_CORE_PERIOD_NS)
set clock_period(clk_fe) $::env(CLK_FE_PERIOD_NS)
set clock_period(scan_clk) $::env(SCAN_CLK_PERIOD_NS)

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

create_clock -name scan_clk -period $clock_period(scan_clk) [get_ports scan_clk]
set_clock_uncertainty -setup $setup_uncertainty(scan_clk) [get_clocks scan_clk]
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
foreach {ports clock} {
  {fe_valid fe_tag* fe_data*} clk_fe
  {sym_ready} clk_core
  {scan_in*} clk_core
} {
  set_max_delay $clock_period($clock) -ignore_clock_latency -from [get_ports $ports]
  set_false_path -hold -from [get_ports $ports]
}
foreach {ports clock} {
  {sym_valid sym_tag* sym_i* sym_q*} clk_core
  {scan_out*} clk_core
} {
  set_max_delay $clock_period($clock) -ignore_clock_latency -to [get_ports $ports]
  set_false_path -hold -to [get_ports $ports]
}

# Resets
# In both test modes the raw resets reach every flop of their domain past the
# synchronizers. The tester moves them only during shift, so here they are
# held to one period of the fastest clock they reach, with no hold check.
foreach {reset clock} {core_rst_n clk_core fe_rst_n clk_fe presetn scan_clk} {
  set_max_delay $clock_period($clock) -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# OCC enables
# occ_core_en and occ_fe_en are set before scan_en falls and read by the OCCs
# only after it has been synchronized. They are held to one period of their
# clock, with no hold check.
foreach {enable clock} {occ_core_en clk_core occ_fe_en clk_fe} {
  set_max_delay $clock_period($clock) -ignore_clock_latency -from [get_ports $enable]
  set_false_path -hold -from [get_ports $enable]
}

# Crossings
# One OCC gives its pulses in a pattern, so no path between the capture clocks
# is captured at speed. Each keeps a bound of the faster period of its pair,
# with no hold check.
foreach {from to} {
  clk_core clk_fe
  clk_fe clk_core
  clk_core scan_clk
  scan_clk clk_core
  clk_fe scan_clk
  scan_clk clk_fe
} {
  set bound [expr {min($clock_period($from), $clock_period($to))}]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
