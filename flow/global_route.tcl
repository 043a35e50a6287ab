# Global routing, repair on its parasitics, antenna repair

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clocks.tcl

source $::env(FLOW_DIR)/routing_layers.tcl

global_route -congestion_report_file [file join $::env(OUT_DIR) congestion.rpt]

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_tns
# Sign-off extracts the slow corner with wires about 11% heavier than these
# rules, and hold reads some 40 ps worse on extracted wires than here, so slew,
# load and hold keep that much in hand.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Antennas
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose
global_connect

check_supplies 1
check_tree_endpoints

estimate_parasitics -global_routing
report_stage_timing
report_design_area

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
write_verilog $::env(OUT_DIR)/demod.v
write_guides $::env(OUT_DIR)/demod.guide
