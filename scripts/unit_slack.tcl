# Setup slack by unit at the slow corner of a routed layout

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow [file rootname $::env(SPEF)]_slow.spef

# Units, as the area report reads them
set units {}
set file [open $::env(UNITS)]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 2} {
    error "unit_slack: $::env(UNITS): not a unit and a pattern: $line"
  }
  lappend units [lindex $fields 0] "^(?:[lindex $fields 1])"
}
close $file
if {![llength $units]} {
  error "unit_slack: $::env(UNITS) names no unit"
}

proc unit_of {name} {
  foreach {unit pattern} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# Endpoints
# Every timed endpoint's worst setup path. Register D pins, SRAM inputs and
# clock gate enables count in the unit of their instance, and output ports in
# a row of their own. The scan inputs are timed in this mode although scan_en
# is held low, and reset recovery is no setup check, so both are only counted.
set limits {0.5 1.0 2.0}
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "unit_slack: no timed endpoint"
}

proc add {key slack name} {
  if {![info exists ::count($key)]} {
    set ::count($key) 0
    set ::worst($key) $slack
    set ::worst_pin($key) $name
    foreach limit $::limits {
      set ::under($key,$limit) 0
    }
  }
  incr ::count($key)
  if {$slack < $::worst($key)} {
    set ::worst($key) $slack
    set ::worst_pin($key) $name
  }
  foreach limit $::limits {
    if {$slack < $limit} {
      incr ::under($key,$limit)
    }
  }
}

foreach end $ends {
  set pin [$end pin]
  set slack [get_property $end slack]
  set role [$end check_role]
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[$pin is_top_level_port]} {
    set row "output ports"
  } else {
    set instance [$pin instance]
    set master [[ord::get_db] findMaster [get_property $instance ref_name]]
    set port [get_property $pin lib_pin_name]
    if {$role ne "setup"} {
      set row "left out: $role"
    } elseif {$port in {SCD SCE}} {
      set row "left out: scan inputs"
    } elseif {$port in {D GATE} || [$master isBlock]} {
      set row [unit_of [string map {\\ {}} [get_full_name $instance]]]
    } else {
      set row "other cell pins"
    }
  }
  add $row $slack $name
  if {![string match "left out:*" $row]} {
    add total $slack $name
  }
}

# Table
set rows {}
foreach {unit pattern} $units {
  lappend rows $unit
}
lappend rows other "output ports" "other cell pins" total
foreach key [lsort [array names count "left out:*"]] {
  lappend rows $key
}
set out [open $::env(OUT) w]
set header [format "%-30s %9s %9s %7s %7s %7s  %s" unit endpoints "worst ns" "<0.5" "<1.0" "<2.0" "worst endpoint"]
foreach channel [list stdout $out] {
  puts $channel [format "unit_slack: setup at the slow corner, %s, clk_core at %.3f ns" [file tail $::env(SDC)] \
    [get_property [get_clocks clk_core] period]]
  puts $channel $header
}
foreach row $rows {
  if {![info exists count($row)]} {
    set line [format "%-30s %9d %9s %7s %7s %7s" $row 0 - - - -]
  } else {
    set line [format "%-30s %9d %9.3f %7d %7d %7d  %s" $row $count($row) $worst($row) \
      $under($row,0.5) $under($row,1.0) $under($row,2.0) $worst_pin($row)]
  }
  puts stdout $line
  puts $out $line
}
close $out
