# Liberty timing model of the routed block in one mode at one corner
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

# The views are written from the checked DEF, not from the database.
read_def $::env(DEF)

# Parasitics before the constraints, so that the budgets' reference registers
# are chosen on the wires, and again after them, because a load set after the
# SPEF is timed wrongly until the SPEF is read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_clock_properties
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(CELL) $::env(LIBERTY)
