# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
# Kit paths, thread count, top and defines come from the Makefile, through the environment.
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(THREADS)

# Libraries
# The slow standard-cell view goes first, since the first Liberty file sets the units.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }

# Scan flops are swapped in by the layout flow, so synthesis maps only plain flops.
# Hold-only delay cells, the antenna diode and the bus keeper are left to layout.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* sg13g2_fill* sg13g2_decap*}

# Registers keep their names and polarity so that the netlist pairs with the RTL
# register by register, in equivalence and in the sign-off RTL check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set top $::env(TOP)
set defines {}
foreach name $::env(DEFINES) {
  lappend defines -define $name=1
}
read_rtl -top $top {*}$defines {*}$rtl_files
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/demod.v
