# Floorplan: outline, rows, tracks, macros, pins, scan flops and power grid

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "demod"}]
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core is sized for the final layout: every flop counted as its scan twin,
# 12% on top of the cells for the clock tree and repair (the first routed layout
# grew 12.1% from the scan netlist), and 53% utilization. A level whose repair
# grows the cells by another share gives it as FLOORPLAN_GROWTH.
set ring_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set cell_area 0.0
set macro_area 0.0
set ring_count 0
set flops_of [dict create clk_core 0 clk_fe 0 pclk 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$master eq $ring_master} {
      incr ring_count
    }
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "" && ![occ_control_flop $inst]} {
    set master $twin
    dict incr flops_of [clock_root [[$inst findITerm CLK] getNet]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set fe_share [expr {[dict get $flops_of clk_fe] / double([tcl::mathop::+ {*}[dict values $flops_of]])}]

# A later release keeps the floorplan of 1.0, its outline, bands and macro
# places, by sizing it for 1.0's cells, given here in um2.
set netlist_area $cell_area
if {[info exists ::env(FLOORPLAN_CELL_AREA)]} {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
  puts [format "floorplan: sized for %.0f um2 of cells with scan, the netlist has %.0f um2" $cell_area $netlist_area]
}
set growth 1.12
if {[info exists ::env(FLOORPLAN_GROWTH)]} {
  set growth $::env(FLOORPLAN_GROWTH)
}
set utilization 0.53
set aspect 1.6
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# Die of aspect 1.6 whose core, a whole number of sites and rows inside it, has
# that area.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set linear [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin_x * $margin_y - $core_area))) / (2 * $aspect)}]

# Ring column
# Channels of 80 um, gaps of 30 um between pairs and margins of 60 um to the
# core's edges where the core has the height. Where it has not, the gaps shrink
# first, then the margins and then the channels, each to its least size, and
# only then does the die grow. The margins keep what the pclk entry region and
# the south pins need under the column. Channels and gaps stay on the
# manufacturing grid: off it, the grid generator dropped the vias to the SRAMs'
# Metal5 straps (PDN-0195) and left the SRAMs below unpowered.
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
if {$ring_count < 2 || $ring_count % 2} {
  puts stderr "ERROR: the rings stand in pairs, and the netlist has $ring_count"
  exit 1
}
set pairs [expr {$ring_count / 2}]
set halo 5.0
set pair_channel 80.0
set pair_gap 30.0
set column_margin 60.0
set count_of [dict create pair_gap [expr {max(1, $pairs - 1)}] column_margin 2 pair_channel $pairs]
foreach {part least} [list pair_gap [expr {2 * $halo}] column_margin 45.0 pair_channel 60.0] {
  set column_height [expr {$pairs * (2 * $ring_height + $pair_channel) + ($pairs - 1) * $pair_gap}]
  set excess [expr {$column_height + 2 * $column_margin + 2 * $margin_y - $die_height}]
  if {$excess > 0} {
    set $part [expr {max($least, [set $part] - $excess / [dict get $count_of $part])}]
  }
}
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
set pair_channel [expr {$grid * floor($pair_channel / $grid + 1e-6)}]
set pair_gap [expr {$grid * floor($pair_gap / $grid + 1e-6)}]
set column_height [expr {$pairs * (2 * $ring_height + $pair_channel) + ($pairs - 1) * $pair_gap}]
set least_height [expr {$column_height + 2 * $column_margin + 2 * $margin_y}]
if {$die_height < $least_height} {
  puts "floorplan: die height raised from [format %.1f $die_height] to [format %.1f $least_height] um for the ring column"
  set die_height $least_height
}
puts [format "floorplan: %d rings in %d pairs, channels %.1f um, gaps %.1f um, margins %.1f um" \
  $ring_count $pairs $pair_channel $pair_gap $column_margin]

set core_width [expr {$site_width * round(($aspect * $die_height - 2 * $margin_x) / $site_width)}]
set core_height [expr {$row_height * round(($die_height - 2 * $margin_y) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, planned utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# Metal1 to Metal5 run on the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Scan flops
swap_scan_flops

source $::env(FLOW_DIR)/macros.tcl

# Cells at the SRAM pins
# Each SRAM output is captured by a flop set down in the rows right in front of
# its pin and fixed there. Left to the placer, a ring's capture flop went
# 160 um along the channel towards its loads, and the read then missed by
# 0.14 ns behind a chain of buffers. Each tied input gets a tie cell of its own,
# and the SRAMs have some 250 tied pins each, which the placer would draw out of
# the channels, so those ties are set down in front of their pins too.
repair_tie_fanout -separation 2

set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [expr {round($row_height * $dbu)}]

# Puts inst in one of the four rows nearest the pin's edge of its macro, within
# reach of the pin's centre along the row and within the macro's width, as
# close to the pin as it fits.
proc set_down {inst pin reach} {
  global rows_at site_step row_step taken dbu
  set width [[$inst getMaster] getWidth]
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set rows {}
  dict for {y segments} $rows_at {
    if {[$box yMin] <= [$macro yMin] && $y + $row_step <= [$macro yMin]} {
      lappend rows [list [expr {[$macro yMin] - $y - $row_step}] $y]
    } elseif {[$box yMin] > [$macro yMin] && $y >= [$macro yMax]} {
      lappend rows [list [expr {$y - [$macro yMax]}] $y]
    }
  }
  set places {}
  foreach row [lrange [lsort -integer -index 0 $rows] 0 3] {
    lassign $row distance y
    foreach segment [dict get $rows_at $y] {
      lassign $segment left right orient
      set centre [expr {$left + $site_step * round(($pin_x - $width / 2.0 - $left) / $site_step)}]
      for {set shift [expr {-round($reach * $dbu / $site_step)}]} {$shift * $site_step <= $reach * $dbu} {incr shift} {
        set x [expr {$centre + $shift * $site_step}]
        if {$x >= max($left, [$macro xMin]) && $x + $width <= min($right, [$macro xMax])} {
          lappend places [list [expr {$distance + abs($x + $width / 2 - $pin_x)}] $x $y $orient]
        }
      }
    }
  }
  set sites [expr {($width + $site_step - 1) / $site_step}]
  foreach place [lsort -integer -index 0 $places] {
    lassign $place cost x y orient
    set first [expr {$x / $site_step}]
    set free 1
    for {set site $first} {$site < $first + $sites} {incr site} {
      if {[info exists taken($y,$site)]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    for {set site $first} {$site < $first + $sites} {incr site} {
      set taken($y,$site) 1
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return 1
  }
  return 0
}

proc output_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }
}

set captures 0
set fixed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [output_loads $iterm] {
      if {[[$load getMTerm] getName] eq "D"} {
        incr captures
        incr fixed [set_down [$load getInst] $iterm 12.0]
      }
    }
  }
}
puts "floorplan: $captures flops capture SRAM outputs, $fixed fixed at their pins"

set ties 0
set fixed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set loads [output_loads $iterm]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      incr ties
      incr fixed [set_down $inst [lindex $loads 0] 10.0]
    }
  }
}
puts "floorplan: $ties ties of SRAM pins, $fixed fixed in front of their pins"

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/grid.tcl

check_macros
check_supplies

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
