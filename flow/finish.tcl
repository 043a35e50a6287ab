# Final checks and results: placement, supplies, router rules, antennas, DEF and netlist

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/routing_layers.tcl

check_placement -verbose
check_macros
check_supplies 1

# Antennas and router rules, checked afresh; either kind of fault stops the stage.
set antennas [check_antennas -report_file [file join $::env(OUT_DIR) antenna.rpt]]
puts "finish: $antennas antenna violations"
if {$antennas != 0} {
  puts stderr "ERROR: $antennas antenna violations"
  exit 1
}
set drc_report [file join $::env(OUT_DIR) drc.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [regexp -all -line {^violation type:} $text]
puts "finish: $violations router violations"
if {$violations != 0 || ($text ne "" && $violations == 0)} {
  puts stderr "ERROR: router violations, see $drc_report"
  exit 1
}

report_design_area
report_wire_length -summary

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(OUT_DIR)/demod.v

# Parasitics for the timing of each mode, as sign-off takes them
source $::env(FLOW_DIR)/extraction.tcl
read_corner_parasitics demod
