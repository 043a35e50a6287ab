# Repair of slew, load, fanout and setup, and detailed placement

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/ties.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Shared ties, where the level asks for them
if {[info exists ::env(TIE_LOADS)]} {
  share_ties $::env(TIE_LOADS) $::env(TIE_TILE_UM) $::env(TIE_SRAM_SPAN_UM)
}

estimate_parasitics -placement
repair_design

# Setup repair with ideal clocks; hold waits for the clock tree. Legalizing
# carries some new buffers far from where repair put them, so a second round
# mends what that costs.
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Timing repair takes out buffers that slew repair had put in, among them those
# on the long address wires into the rings, so slew and load are repaired again.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

check_macros
check_supplies 1
check_endpoints

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $::env(OUT_DIR) limits.txt]
set report [file join $::env(OUT_DIR) timing.txt]
report_checks -corner slow -path_delay max -group_path_count 1 -format end > $report
report_checks -corner fast -path_delay min -group_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 >> $report
report_tns >> $report
report_design_area

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
write_verilog $::env(OUT_DIR)/demod.v

# Global routing, to see the channels between the SRAMs; the routes are not kept.
# The report is written only where gcells overflow, so an empty one stands first.
set congestion [file join $::env(OUT_DIR) congestion.rpt]
close [open $congestion w]
global_route -allow_congestion -congestion_report_file $congestion
