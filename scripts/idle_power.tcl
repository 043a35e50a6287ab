# Standard-cell power of one activity file at the typical corner (1.20 V 25 C)
# on the routed layout with its nominal parasitics, func mode, propagated clocks.
# Environment: TECH_LEF CELL_LEF MACRO_LEFS LIB_TYP MACRO_LIBS_TYP DEF SPEF SDC
# VCD SCOPE THREADS FLOW_DIR PLATFORM_DIR.
# The groups of report_power: standard cells are all but Macro and Pad.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(LIB_TYP)
foreach lib $::env(MACRO_LIBS_TYP) { read_liberty $lib }
set_thread_count $::env(THREADS)
read_def $::env(DEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_vcd -scope $::env(SCOPE) $::env(VCD)

report_activity_annotation
report_power -digits 6

