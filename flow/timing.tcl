# Timing of the routed layout in one mode, on extracted wires at both corners
# (SPEF names the nominal file; its _slow and _fast copies are read)

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clocks.tcl

read_spef -corner slow [file rootname $::env(SPEF)]_slow.spef
read_spef -corner fast [file rootname $::env(SPEF)]_fast.spef
report_stage_timing timing_[file rootname [file tail $::env(SDC)]].txt
