# One mode at one corner, timed from the hand-off netlist, SPEF and SDC alone

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "demod"}]
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Launch and capture on the late and early derates of the SDC, recovery and
# removal counted as setup and hold, as sign-off times them
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "handoff: no $check path"
    continue
  }
  puts [format "handoff: %s %.4f %s %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $side -format full_clock_expanded -digits 4
}
