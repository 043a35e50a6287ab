# Timing of the routed layout in one mode, on extracted wires at both corners

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clocks.tcl

read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
report_stage_timing timing_[file rootname [file tail $::env(SDC)]].txt
