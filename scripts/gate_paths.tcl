# Enable paths of the bank clock gates on the routed layout, func mode, slow corner
# Environment: DATABASE SPEF SDC FLOW_DIR and the kit paths of the Makefile

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clocks.tcl
read_spef -corner slow [file rootname $::env(SPEF)]_slow.spef
read_spef -corner fast [file rootname $::env(SPEF)]_fast.spef

# Gates other than the root and OCC gates
set gates {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[string match sg13g2_slgcp* [get_property $inst ref_name]]
      && ![regexp {^(u_occ_core|u_occ_fe|u_core_gate|u_fe_gate|u_apb_regs\.u_regs_gate)\.} $name]} {
    lappend gates [get_pins $name/GATE]
  }
}
puts "gate_paths: [llength $gates] bank clock gates"
if {[llength $gates] == 0} {
  error "gate_paths: no bank clock gate found"
}

report_checks -to $gates -corner slow -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 3 -format full_clock_expanded
report_checks -to $gates -corner fast -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
foreach pin $gates {
  set path [find_timing_paths -to $pin -corner slow -path_delay max]
  set hold [find_timing_paths -to $pin -corner fast -path_delay min]
  puts [format "gate_paths: %-48s setup %7.3f hold %7.3f" [get_full_name [get_property $pin instance]] \
    [get_property $path slack] [get_property $hold slack]]
}
