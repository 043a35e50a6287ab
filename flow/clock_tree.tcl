# Clock trees, port budgets against the built trees, setup and hold repair

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clocks.tcl

source $::env(FLOW_DIR)/routing_layers.tcl

# Ports
# Every port that switches gets a buffer of its own. buffer_ports leaves out the
# clock inputs and the inputs under case analysis in this mode (test controls
# and OCC enables, which switch in capture mode), so those get one by hand.
proc buffer_port {name cell} {
  set port [[ord::get_db_block] findBTerm $name]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $cell} {
    insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] -buffer_name ${name}_port -net_name ${name}_port
    set loads [[$port getNet] getITerms]
  }
  return [[lindex $loads 0] getInst]
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {clk_core clk_fe pclk scan_clk} {
  buffer_port $port sg13g2_buf_8
}

# Setup repair sees the test controls as constants in this mode and takes out
# buffers on constant nets, which left occ_core_en and occ_fe_en meeting logic
# directly, so their buffers are kept as they are.
foreach port {test_mode scan_en occ_core_en occ_fe_en} {
  [buffer_port $port sg13g2_buf_2] setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# Trees
# IHP's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks.
# No buffer distance: any given (151 um at least) made the trees twice as deep,
# 2.6 to 3.6 ns from the pins. Weak buffers are left out: with buf_1 and
# buf_2 the far branches became long slow chains.
set clock_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.35 -buf_list $clock_cells

# Port budgets count from the mean arrival at the registers once the trees stand.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency -corner slow -digits 3
report_clock_skew -corner slow -digits 3

# Repair
# Hold into the SRAMs needs about 0.1 ns in hand.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

check_supplies 1
check_tree_endpoints

estimate_parasitics -placement
report_stage_timing
report_design_area

write_db $::env(OUT_DIR)/tree.odb
