# Checks that end a stage with an error

# Every macro inside the core, on the site grid, placed and firm, in an
# orientation its LEF allows, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set origin [$core xMin]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - $origin) % $site_width} {
      lappend faults "$name is off the site grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  report_faults "macro placement" [llength $macros] $faults
}

# Every supply pin of every instance on a supply net of its own kind, and
# both supply nets joined into one grid; cells count as joined to it only once
# they stand legally in the rows.
proc check_supplies {{legal 0}} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  report_faults "supply pins" $pins $faults
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts stderr "ERROR: power grid of $net: $message"
      exit 1
    }
  }
}

# No register without a clock, no loop, no stray generated clock, and no
# endpoint without a timing check. An endpoint that only a set_max_delay times
# counts as checked, as it does at sign-off.
proc check_endpoints {} {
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
  set faults {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq "" || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
      lappend faults "$name has no timing check"
    }
  }
  report_faults "timed endpoints" [llength [all_registers -data_pins]] $faults
}

proc report_faults {what count faults} {
  if {[llength $faults]} {
    puts stderr "ERROR: $what: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts stderr "  $fault"
    }
    exit 1
  }
  puts "check: $what clean ($count)"
}
