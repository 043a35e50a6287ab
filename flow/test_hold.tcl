# Hold repair in a test mode, after the functional repair
# In shift mode every flop runs on scan_clk, so the crossings between the
# functional domains, which have no hold check in the functional mode, are
# held there; the D inputs behind them still have their hold checks.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/routing_layers.tcl

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
write_verilog $::env(OUT_DIR)/demod.v
