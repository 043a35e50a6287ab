# One mode at one corner on the hand-off netlist, SPEF and SDC: worst slack
# overall, mean clock arrivals, slack through every port and the port nets

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# Other port drivers and loads, for a probe of the models away from the
# interface's own; set before the parasitics, which a later load would miss
if {[info exists ::env(PORT_CONDITIONS)] && $::env(PORT_CONDITIONS) ne ""} {
  source $::env(PORT_CONDITIONS)
}
read_spef $::env(SPEF)

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
set out [open $::env(OUT) w]

# Worst paths, held to sign-off
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts $out "none $check"
    continue
  }
  puts $out [format "worst %s %.5f %s %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Mean register arrival of each clock
# The timer has no layout database, so the sign-off procs cannot tell the
# SRAMs from the registers. They are named here, because the reference pins of
# the hand-off SDC were chosen in the router's session without them.
set ::clock_tree_built 1
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories [get_name $cell]
  }
}
proc ::clock_arrival::macros {} [list return [lsort -unique $memories]]
foreach clock [all_clocks] {
  puts $out [format "mean %s %.5f" [get_name $clock] [mean_clock_arrival $clock]]
}

# Slack through each port, per capture clock
proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $sources} {
    puts $out "port $name clock"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $out "port $name $direction $check none"
    }
    foreach end $ends {
      set kind [expr {[$end is_path_delay] ? "bound" : [$end check_role]}]
      puts $out [format "port %s %s %s %s %.5f %s %s %s" $name $direction $check $kind [get_property $end slack] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]]
    }
  }
}

# Late and early slew at every output, which the next stage sees
foreach port [all_outputs] {
  puts $out [format "slew %s %.5f %.5f %.5f %.5f" [get_full_name $port] [get_property $port slew_max_rise] \
    [get_property $port slew_max_fall] [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
}

# Port nets: wire capacitance as laid out, and the cells on them
array set no_options {}
set scene [sta::parse_scene_or_default no_options]
foreach port [get_ports *] {
  set term [[sta::get_port_pin $port] term]
  set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  if {$net eq "NULL"} {
    puts $out "net [get_full_name $port] none"
    continue
  }
  set cells {}
  foreach other [get_pins -of_objects $net] {
    set library [$other liberty_port]
    if {$library eq "NULL"} continue
    lappend cells [format "%s=%s/%s:%.6f" [get_full_name $other] [get_name [$library cell]] [get_name $library] \
      [get_property $library capacitance]]
  }
  puts $out [format "net %s %.6f %s" [get_full_name $port] \
    [sta::capacitance_sta_ui [$net wire_capacitance $scene max]] [join $cells " "]]
}
close $out
puts "flat: done"
