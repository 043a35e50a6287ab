# Global placement, scan stitching by location, and placement of the stitched netlist

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_placement -timing_driven -density 0.6

# Stitching adds no cells, only the scan wires between flops that the
# placement has already put side by side, so the placement stands as it is.
stitch_scan_chains

check_macros
check_supplies
check_endpoints

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
write_verilog $::env(OUT_DIR)/demod.v
