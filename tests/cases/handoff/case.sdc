create_clock -name clk -period 5.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {q_reg_0/CLK}] [get_ports {d[0] d[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -reference_pin [get_pins {q_reg_0/CLK}] [get_ports {d[0] d[1]}]
set_output_delay 1.0000 -clock [get_clocks {clk}] -max [get_ports {q[0] q[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {q[0] q[1]}]
set_max_delay 5.0000 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {clk rst_n d[0] d[1]}]
set_load -pin_load 0.0200 [get_ports {q[0] q[1]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
