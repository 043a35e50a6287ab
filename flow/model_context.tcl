# The block's Liberty model alone in a chip-like top, timed as a chip would
# time it: clocks propagated from the top's ports, the port budgets counted
# from the mean clock arrival, and no derate on the model

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(MODEL)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set out [open $::env(OUT) w]

# Worst paths
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts $out "none $check"
    continue
  }
  puts $out [format "worst %s %.5f %s %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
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

close $out

# The early and late clock-to-output of one port, to show which arc each check takes
if {[info exists ::env(SHOW_PORT)] && $::env(SHOW_PORT) ne ""} {
  report_checks -path_delay min_max -to [get_ports $::env(SHOW_PORT)] -format full_clock_expanded \
    -fields {slew cap input} -digits 5
}
puts "model: done"
