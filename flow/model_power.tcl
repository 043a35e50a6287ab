# Power of a block from its Liberty model alone, in a chip-like top.
# Environment: MODEL CHIP TOP CLOCKS (name period ...), CONSTANTS (port value
# ...), QUIET (clock ports held still), PULSES (port pulses_per_ns ...).
#
# The timer takes a clock pin's activity from its clock and ignores
# set_power_activity on it, so a pin given pulses per pattern gets no clock.

read_liberty $::env(MODEL)
read_verilog $::env(CHIP)
link_design $::env(TOP)

set pulsed [dict keys $::env(PULSES)]
foreach {name period} $::env(CLOCKS) {
  if {$name in $pulsed} continue
  create_clock -name $name -period $period [get_ports $name]
}
foreach {port value} $::env(CONSTANTS) {
  set_case_analysis $value [get_ports $port]
}

# Data inputs still, and the clock ports in QUIET too
set_power_activity -input -density 0 -duty 0
foreach port $::env(QUIET) {
  set_power_activity -input_ports [get_ports $port] -density 0 -duty 0
}

# A pulse is a rise and a fall.
foreach {port rate} $::env(PULSES) {
  set_power_activity -input_ports [get_ports $port] -density [expr {2 * $rate}] -duty 0.5
}

report_power -digits 6
lassign [sta::instance_power [get_cells u_block] [sta::cmd_scene]] internal switching leakage total
puts [format "model_power: internal %.6e switching %.6e leakage %.6e W" $internal $switching $leakage]
