# Liberty timing model of the routed block at one corner
# Only that corner's libraries are loaded: with several, every model gets the
# slow clock-to-output. The constraints have no driving cell on the inputs,
# which the model would otherwise count into every arc.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_checks -path_delay max -to [get_ports sym_valid] -format end
set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(LIBERTY)
