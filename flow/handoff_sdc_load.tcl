# One hand-off SDC read with the hand-off netlist at one corner

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Object queries, each counted and each empty answer printed
# The call is built as a list, because the timer reads its callers' frames as
# lists to word a warning, and a frame holding {*}$args broke that.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_libs}
set asked 0
set unmatched 0
foreach query $queries {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    incr ::asked
    set found [eval [linsert $args 0 ::plain_QUERY]]
    if {![llength $found]} {
      incr ::unmatched
      puts "handoff: unmatched QUERY $args"
    }
    return $found
  }]
}

if {[catch {read_sdc $::env(SDC)} message]} {
  puts "handoff: error $message"
  exit 1
}
puts "handoff: [file tail $::env(SDC)] read, $asked queries, $unmatched unmatched"
