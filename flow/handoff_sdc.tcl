# Constraints of one mode as the timer holds them on the routed block: every
# value resolved, port budgets referred to the register nearest the mean
# clock arrival, readable without the project's Tcl

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(DEF)

# The register nearest the mean arrival is chosen on the hand-off parasitics.
# Without them the wires were left out, and the register chosen was clocked 50
# to 75 ps later than sign-off's at both corners.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT_SDC)

# The driving cell loses its library's name, so that the file reads with the
# Liberty of any corner.
set channel [open $::env(OUT_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $::env(OUT_SDC) w]
puts -nonewline $channel $text
close $channel
