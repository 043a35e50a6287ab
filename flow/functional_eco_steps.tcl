# Steps of the functional ECO

proc eco_error {message} {
  puts stderr "ERROR: functional_eco: $message"
  exit 1
}

# Names
# The database keeps the brackets of flattened names escaped; a patch may give
# them either way, and new names get the database's form.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  eco_error "no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list [db_name $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  eco_error "no net $name"
}

# Snapshots
proc is_fill {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc cell_of {inst} {
  concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set state [$inst getName] [cell_of $inst]
    }
  }
  return $state
}

proc pin_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    dict set state [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $state
}

proc port_state {} {
  set state [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set state [$bterm getName] $shapes
  }
  return $state
}

# Cells that must stay as released
proc frozen_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [on_clock_net $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Loads and the sweep
# An antenna diode is no load: a net that only it reads is dead.
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [has_load $net]} {
      return 1
    }
  }
  return 0
}

proc sweepable {inst keep} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$master isBlock]
        && ![$inst isDoNotTouch] && $inst ni $keep && ![on_clock_net $inst]}
}

# Sweep back from the nets that lost a load
# Cells already dead in the release are left alone.
proc sweep_dead_logic {start keep} {
  set block [ord::get_db_block]
  set cells 0
  set nets 0
  set queue $start
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[sweepable $inst $keep] && ![drives_load $inst]} {
        foreach iterm [$inst getITerms] {
          set other [$iterm getNet]
          if {$other ne "NULL" && ![$other isSpecial] && $other ne $net} {
            lappend queue [$other getName]
          }
        }
        puts "functional_eco: sweep removes [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        incr cells
      }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  list $cells $nets
}

# Placement
# A new cell's start is the mean of the loads it drives and the drivers it
# reads, not of every pin on its nets, so a wide input net does not drag it off.
proc place_at_centroids {cells} {
  set block [ord::get_db_block]
  set spots [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set driving [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          if {$other eq $iterm || ($driving ? ![$other isInputSignal] : ![$other isOutputSignal])} {
            continue
          }
          set partner [$other getInst]
          if {[dict exists $spots $partner]} {
            lassign [dict get $spots $partner] x y
          } elseif {$partner in $cells} {
            continue
          } else {
            lassign [$other getAvgXY] found x y
            if {!$found} {
              continue
            }
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set direction [$bterm getIoType]
          if {$direction ne "INOUT" && ($driving ? $direction ne "OUTPUT" : $direction ne "INPUT")} {
            continue
          }
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
      if {$count} {
        dict set spots $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }

  set core [$block getCoreArea]
  foreach inst $cells {
    if {[dict exists $spots $inst]} {
      lassign [dict get $spots $inst] x y
    } else {
      puts "functional_eco: warning, [$inst getName] has no placed neighbour and starts at the core's centre"
      set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
      set y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    }
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
}

# Legalization of the cells that differ from the reference
proc legalize {reference} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [cell_of $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Routing
# Nets whose pins changed, and the nets of cells that are new, resized or moved
proc changed_nets {cells pins} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ([dict exists $cells $name] && [dict get $cells $name] eq [cell_of $inst])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  dict for {name list} [pin_state] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $list} {
      dict set names $name 1
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    lappend nets [$block findNet $name]
  }
  return $nets
}

# Local reroute, closing the caller's incremental global route
proc reroute {nets} {
  set clocks 0
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "functional_eco: [llength $nets] nets to route, $clocks of them clock nets"
  global_route -end_incremental -congestion_report_file [file join $::env(OUT_DIR) congestion.rpt]
  filler_placement $::fillers
  global_connect
  detailed_route -output_drc $::drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}

proc router_violations {} {
  set channel [open $::drc_report]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^violation type:} $text]
  if {$text ne "" && $violations == 0} {
    eco_error "$::drc_report is not empty but lists no violation"
  }
  return $violations
}

# Antenna rounds
proc repair_antenna_rounds {} {
  set antennas [check_antennas -report_file $::antenna_report]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    puts "functional_eco: antenna round $round for $antennas violations"
    remove_fillers
    set cells [cell_state]
    set pins [pin_state]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    legalize $cells
    reroute [changed_nets $cells $pins]
    set antennas [check_antennas -report_file $::antenna_report]
  }
  return $antennas
}

# Repair scope
# Cells on timing paths through the nets
proc patch_cone {net_names} {
  set block [ord::get_db_block]
  set cells [dict create]
  set backward {}
  set forward {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend backward $net
      lappend forward $net
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cells $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set cells $inst 1
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm isInputSignal] && $other ne "NULL" && ![$other isSpecial]} {
        lappend backward $other
      }
    }
  }
  set reached [dict create]
  while {[llength $forward]} {
    set forward [lassign $forward net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [dict exists $reached $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set reached $inst 1
      dict set cells $inst 1
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL"} {
          lappend forward $other
        }
      }
    }
  }
  dict keys $cells
}

# Holds the clock network, and everything outside the scope when one is given,
# with dont_touch and with LOCKED: the repair moves neighbours to make room
# even when they are dont_touch. Returns what it changed, for release_held.
proc hold_for_repair {scope} {
  set block [ord::get_db_block]
  set free_cells [dict create]
  set free_nets [dict create]
  foreach inst $scope {
    if {[on_clock_net $inst]} {
      continue
    }
    dict set free_cells $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set free_nets $net 1
      }
    }
  }
  set everything [expr {![llength $scope]}]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || !($everything || [dict exists $free_nets $net])} {
      $net setDoNotTouch 1
      lappend held [list dont_touch $net]
    }
  }
  foreach inst [$block getInsts] {
    if {[is_fill $inst] || (($everything || [dict exists $free_cells $inst]) && ![on_clock_net $inst])} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held [list dont_touch $inst]
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [list locked $inst]
    }
  }
  return $held
}

proc release_held {held} {
  foreach change $held {
    lassign $change kind object
    if {$kind eq "locked"} {
      $object setPlacementStatus PLACED
    } else {
      $object setDoNotTouch 0
    }
  }
}

# Failing paths that miss the scope
# The timer names instances without the database's escapes.
proc violations_outside {names} {
  set inside [dict create]
  foreach name $names {
    dict set inside $name 1
  }
  set counts [dict create]
  foreach {kind side corner} {setup max slow hold min fast} {
    set count 0
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
      set crossed 0
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [dict exists $inside [db_name [get_full_name $cell]]]} {
          set crossed 1
          break
        }
      }
      if {!$crossed} {
        incr count
      }
    }
    dict set counts $kind $count
  }
  return $counts
}

proc limit_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc check_frozen {cells rows ports frozen} {
  set block [ord::get_db_block]
  set faults {}
  foreach name $frozen {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
    } elseif {[cell_of $inst] ne [dict get $cells $name]} {
      lappend faults "$name changed from [dict get $cells $name] to [cell_of $inst]"
    }
  }
  if {[llength [$block getRows]] != $rows} {
    lappend faults "rows changed from $rows to [llength [$block getRows]]"
  }
  if {[port_state] ne $ports} {
    lappend faults "ports changed"
  }
  report_faults "macros, clock cells, registers, rows and ports as released" [llength $frozen] $faults
}

# Timing
proc worst_slacks {} {
  set slacks [dict create]
  foreach {key side corner} {setup_slow max slow setup_fast max fast hold_slow min slow hold_fast min fast} {
    set worst ""
    foreach clock [all_clocks] {
      set slack [worst_of [get_name $clock] $side $corner]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks worst_$key $worst
  }
  return $slacks
}

proc format_slacks {slacks} {
  dict with slacks {
    format "setup WNS %.3f at slow, %.3f at fast, hold WNS %.3f at slow, %.3f at fast" \
      $worst_setup_slow $worst_setup_fast $worst_hold_slow $worst_hold_fast
  }
}
