# Scan swap and stitch

set ::scan_chain_count 8

proc scan_twin {master} {
  if {![regsub {^(.*)_(df\w+)$} [$master getName] {\1_s\2} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# The OCC control flops run on the raw functional clock and stay off the chains.
proc occ_control_flop {inst} {
  string match u_occ_* [$inst getName]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || [occ_control_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set links {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend links [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# The functional clock port behind a clock pin, traced back through buffers,
# inverters, clock gates and clock muxes; scan_clk is passed over.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne "scan_clk"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin {CLK A A0 A1} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
        if {$root ne ""} {
          return $root
        }
      }
    }
  }
  return ""
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders units bottom to top in bands of 20 um, turning at the end of each band.
proc serpentine {units up} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  if {!$up} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# Splits units, ordered along x, into parts of nearly equal flop count.
proc split_units {units parts} {
  set total [flop_count $units]
  set result {}
  set part {}
  set done 0
  foreach unit $units {
    lappend part $unit
    incr done [llength $unit]
    if {[llength $result] < $parts - 1 && $done >= $total * ([llength $result] + 1) / double($parts)} {
      lappend result $part
      set part {}
    }
  }
  lappend result $part
  return $result
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # Units: a flop whose output goes only to the data pin of another flop of its
  # clock is followed by that flop on the chain, so a synchronizer's stages stay
  # together and no chain ends on a first stage.
  set flops [scan_flops]
  foreach flop $flops {
    set domain($flop) [clock_root [[$flop findITerm CLK] getNet]]
  }
  foreach flop $flops {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)] && $domain($next) eq $domain($flop)
        && $next ne $flop && ![info exists before($next)]} {
      set after($flop) $next
      set before($next) $flop
    }
  }
  set units_of [dict create]
  foreach flop $flops {
    if {[info exists before($flop)]} {
      continue
    }
    set unit [list $flop]
    set member $flop
    while {[info exists after($member)]} {
      set member $after($member)
      lappend unit $member
    }
    dict lappend units_of $domain($flop) $unit
  }

  # Chains by clock domain: one each, and every further chain to the domain
  # whose chains are longest, which gives clk_core six, clk_fe one and pclk one
  # at six channels, and the front end a second chain at eight.
  set chains_of [dict create]
  dict for {clock units} $units_of {
    dict set chains_of $clock 1
  }
  for {set k [dict size $chains_of]} {$k < $::scan_chain_count} {incr k} {
    set longest ""
    dict for {clock count} $chains_of {
      set length [expr {[flop_count [dict get $units_of $clock]] / double($count)}]
      if {$longest eq "" || $length > $most} {
        set longest $clock
        set most $length
      }
    }
    dict incr chains_of $longest
  }
  set ::scan_chain_clocks {}
  foreach clock {clk_core clk_fe pclk} {
    if {![dict exists $chains_of $clock]} {
      puts stderr "ERROR: scan: no flop on $clock"
      exit 1
    }
    lappend ::scan_chain_clocks {*}[lrepeat [dict get $chains_of $clock] $clock]
  }
  if {[llength $::scan_chain_clocks] != $::scan_chain_count} {
    puts stderr "ERROR: scan: flops on clocks other than clk_core, clk_fe and pclk: [dict keys $chains_of]"
    exit 1
  }

  # Chains of each domain, from strips across the domain's cells; each chain
  # runs up the west half of its strip and back down the east half.
  set ports {}
  for {set k 0} {$k < [llength $::scan_chain_clocks]} {incr k} {
    dict lappend ports [lindex $::scan_chain_clocks $k] $k
  }
  set chains {}
  dict for {clock indexes} $ports {
    set units [dict get $units_of $clock]
    set by_x [lmap item [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 0] $unit }]] { lindex $item 1 }]
    set strips [split_units $by_x [llength $indexes]]
    set index_by_x [lmap item [lsort -integer -index 0 [lmap k $indexes { list [[[$block findBTerm "scan_in\[$k\]"] getBBox] xMin] $k }]] { lindex $item 1 }]
    foreach strip $strips k $index_by_x {
      lassign [split_units $strip 2] west east
      set order [concat [serpentine $west 1] [serpentine $east 0]]
      dict set chains $k [concat {*}$order]
    }
  }

  # Stitch
  foreach k [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $k]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set from [$scan_in getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_in_$k"]
      $scan_in connect $from
    }
    foreach flop $chain {
      [$flop findITerm SCD] connect $from
      set from [net_of [$flop findITerm Q]]
    }
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $from
    if {$old ne "NULL"} {
      remove_dead_driver $old
    }
    puts "scan: chain $k on [lindex $::scan_chain_clocks $k], [llength $chain] flops"
  }

  set unstitched 0
  foreach flop [scan_flops] {
    foreach pin {SCD SCE} {
      if {[[$flop findITerm $pin] getNet] eq "NULL"} {
        incr unstitched
      }
    }
  }
  if {$unstitched} {
    puts stderr "ERROR: scan: $unstitched scan pins left open"
    exit 1
  }
}

# Removes the tie cell or buffer that drove a scan output before stitching, once
# it drives nothing else, and then its own input in the same way.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}
