# Fill and detailed routing, with a round of antenna repair if the router leaves any

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/routing_layers.tcl

# Fill
# Fill cells only: the decap cells break Metal1 spacing (M1.b). Placed ahead
# of detailed routing, they route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies 1

# The guides are made again from the repaired placement, fill included.
global_route -congestion_report_file [file join $::env(OUT_DIR) congestion.rpt]

set drc_report [file join $::env(OUT_DIR) drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Antennas left by the router get diodes and a second route of the touched
# nets; the fill makes room for the diodes first.
set antenna_report [file join $::env(OUT_DIR) antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}
puts "route: $antennas antenna violations"

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set spef [file join $::env(OUT_DIR) demod.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage_timing
report_design_area
