# Clock arrival at every register and SRAM clock pin of a routed layout, per
# clock and corner, with propagated clocks on extracted wires.
# Environment: the flow's kit variables (see flow/libraries.tcl), DEF, SDC,
# SPEF_SLOW and SPEF_FAST (either may be empty), ESTIMATE (1: wires estimated
# from the placement), OUT (a text file of sinks).
# Each line of OUT: clock corner kind pin seconds, kind being flop or sram.

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(DEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]

set corners {}
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"} {
  source $::env(FLOW_DIR)/routing_layers.tcl
  estimate_parasitics -placement
  set corners {slow fast}
}
foreach {corner variable} {slow SPEF_SLOW fast SPEF_FAST} {
  if {$::env($variable) eq ""} continue
  read_spef -corner $corner $::env($variable)
  lappend corners $corner
}
puts "corners with parasitics: $corners"

# Active edge of a sink's clock pin, from its arcs: rise or fall.
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  if {$active eq ""} {
    # SRAM clocks have setup checks only: take the edge they check against
    set active rise
  }
  return $active
}

# {clock corner} -> latest arrival of the active edge, from the clock's edge
proc late_arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> corner clock mark]} continue
    if {($mark eq "^") != ($edge eq "rise")} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    set key [list $clock $corner]
    if {![dict exists $found $key] || $time > [dict get $found $key]} { dict set found $key $time }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max

# Sinks: flop and latch clock pins whose cell drives no clock (clock gates are
# no sinks), and the clock pins of the SRAM macros.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[string match RM_IHPSG13* [get_property $cell ref_name]]} continue
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} { set drives_clock 1 }
  }
  if {$drives_clock} continue
  lappend sinks [list flop $pin]
}
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} { lappend sinks [list sram $pin] }
  }
}
puts "SRAMs [llength $macros]"

set out [open $::env(OUT) w]
set unclocked 0
foreach sink $sinks {
  lassign $sink kind pin
  set edge [active_edge $pin]
  set arrivals [late_arrivals $pin $edge]
  if {![dict size $arrivals]} {
    incr unclocked
    puts "no clock arrival: $kind [get_full_name $pin]"
    continue
  }
  dict for {key time} $arrivals {
    lassign $key clock corner
    puts $out "$clock $corner $kind [get_full_name $pin] [format %.6g [sta::time_sta_ui $time]]"
  }
}
close $out
puts "sinks [llength $sinks], with no clock arrival $unclocked"
