# Clock and timing reports shared by the stages after the clock tree

# Insertion, skew and slack of each clock at both corners, and the worst
# paths, into a file of OUT_DIR; the slack lines also go to the log.
proc report_stage_timing {{name timing.txt}} {
  set report [file join $::env(OUT_DIR) $name]
  set channel [open $report w]
  foreach corner {slow fast} {
    puts $channel "== clock latency at $corner"
    append_report $channel "report_clock_latency -corner $corner -digits 3"
    foreach side {-setup -hold} {
      puts $channel "== clock skew $side at $corner"
      append_report $channel "report_clock_skew $side -corner $corner -digits 3"
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set line [format "== %s: setup WNS %.3f TNS %.3f at slow, hold WNS %.3f at slow, %.3f at fast" $name \
      [worst_of $name max slow] [tns_of $name max slow] [worst_of $name min slow] [worst_of $name min fast]]
    puts $channel $line
    puts $line
  }
  append_report $channel "report_checks -corner slow -path_delay max -group_path_count 1 -format end"
  append_report $channel "report_checks -corner slow -path_delay min -group_path_count 1 -format end"
  append_report $channel "report_checks -corner fast -path_delay min -group_path_count 1 -format end"
  append_report $channel "report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout}"
  append_report $channel "report_checks -corner fast -path_delay min -group_path_count 3"
  append_report $channel "report_check_types -max_slew -max_capacitance -max_fanout -violators"
  close $channel
}

proc append_report {channel command} {
  with_output_to_variable text $command
  puts $channel $text
}

# Worst slack, and total negative slack, of the paths that a clock captures
proc worst_of {clock side corner} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $side -to [get_clocks $clock] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? 0.0 : $worst}
}

proc tns_of {clock side corner} {
  set total 0.0
  foreach path [find_timing_paths -corner $corner -path_delay $side -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# check_endpoints of checks.tcl, but an input that drives nothing (paddr[1:0],
# pwdata[31:26]) is passed over: the timer lists such ports as unconstrained
# once their input delays have a reference pin on the built tree.
proc check_tree_endpoints {} {
  set report [file join $::env(OUT_DIR) check_setup.txt]
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts stderr "ERROR: clocks or loops are not clean, see $report:"
    puts stderr [join [lrange [split $text \n] 0 20] \n]
    exit 1
  }

  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set block [ord::get_db_block]
  set faults {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
        continue
      }
    }
    if {$endpoint eq "" || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
      lappend faults "$name has no timing check"
    }
  }
  report_faults "timed endpoints" [llength [all_registers -data_pins]] $faults
}
