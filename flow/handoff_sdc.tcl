# Constraints of one mode as the timer holds them on the routed block: every
# value resolved, port budgets referred to the register nearest the mean
# clock arrival, readable without the project's Tcl

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT_SDC)
