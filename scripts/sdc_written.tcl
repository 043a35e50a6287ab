# One mode's constraints read with a level's netlist and written as the timer holds them

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)

if {[catch {read_sdc $::env(SDC)} message]} {
  puts "ERROR: $message"
  exit 1
}
write_sdc -no_timestamp $::env(OUT_SDC)
