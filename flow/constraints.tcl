# Reads the mode's constraints and stops on any query that matches nothing.
# The wrappers are taken off again after the file is read, because the
# placer's and resizer's own procedures rely on empty answers.

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::loose_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::loose_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraint query matches nothing: QUERY $args"
    }
    return $found
  }]
}

set failed [catch {read_sdc $::env(SDC)} message]

foreach query $queries {
  rename ::$query {}
  rename ::loose_$query ::$query
}
if {$failed} {
  puts stderr "ERROR: $message"
  exit 1
}

source $::env(PLATFORM_DIR)/setRC.tcl
