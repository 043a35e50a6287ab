# One mode at one corner of the routed layout, for scripts/speed_grade_paths.py
# Environment: LEFS LIBERTY NETLIST TOP SPEF SDC_FILES MODE_VARS ROOT OUT PYTHON PICKER

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Constraints
# The SDCs are sourced from the project's root with the mode's variables set
# both in Tcl and in the environment, and clocks propagated, as sign-off does.
set ::clock_tree_built 1
foreach {name value} $::env(MODE_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set out $::env(OUT)
cd $::env(ROOT)
foreach sdc $::env(SDC_FILES) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port budgets asked for clock arrivals, and a net keeps the reduced
# model it had then until the parasitics are read again.
read_spef $::env(SPEF)

# Every endpoint's worst path
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return -
  }
  return [get_name $clock]
}

set endpoints [open $out/endpoints.tsv w]
puts $endpoints [join {side role port slack_ns endpoint startpoint launch capture} \t]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    puts $endpoints [join [list $side [$end check_role] [$pin is_top_level_port] [ns [$end slack]] \
      [get_full_name $pin] [get_full_name [get_property $end startpoint]] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]] \t]
  }
  puts $endpoints [join [list worst $side - [ns [sta::worst_slack_cmd $side]] - - - -] \t]
}
close $endpoints

# Paths in full
# The picker names, for each class, its worst path and every endpoint of the
# classes that must keep their RTL, as lines of class, startpoint and endpoint.
set picks [exec $::env(PYTHON) $::env(PICKER) pick $out/endpoints.tsv]
file delete $out/classes.rpt $out/kept.rpt
set kept [open $out/kept.tsv w]
puts $kept [join {class endpoint d_setup_ns d_hold_ns q_setup_ns q_hold_ns} \t]
foreach {kind class start end} $picks {
  set through [expr {[string first / $start] < 0 ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
  set target [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  set report [expr {$kind eq "worst" ? "classes.rpt" : "kept.rpt"}]
  set file [open $out/$report a]
  puts $file "Class: $class"
  close $file
  report_checks {*}$through -to $target -path_delay max -fields {slew cap input_pins fanout} \
    -format full_clock_expanded -digits 4 >> $out/$report
  if {$kind eq "kept"} {
    set instance [get_cells -of_objects $target]
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set q_max [get_property [lindex $outputs 0] slack_max]
    set q_min [get_property [lindex $outputs 0] slack_min]
    puts $kept [join [list $class $end [get_property $target slack_max] [get_property $target slack_min] $q_max $q_min] \t]
  }
}
close $kept
puts "speed_grade_paths: [llength $picks] words picked"
