# Floorplan: outline, rows, tracks, macros, pins, scan flops and power grid

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design demod
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core is sized for the final layout: every flop counted as its scan twin,
# 12% on top of the cells for the clock tree and repair (the first routed layout
# grew 12.1% from the scan netlist), and 53% utilization.
set cell_area 0.0
set macro_area 0.0
set flops_of [dict create clk_core 0 clk_fe 0 pclk 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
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

# The ring column and the margins above and below it set the least height.
set ring_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set pair_channel 80.0
set pair_gap 30.0
set column_height [expr {3 * (2 * $ring_height + $pair_channel) + 2 * $pair_gap}]
set column_margin 60.0
set least_height [expr {$column_height + 2 * $column_margin + 2 * $margin_y}]
if {$die_height < $least_height} {
  puts "floorplan: die height raised from [format %.1f $die_height] to [format %.1f $least_height] um for the ring column"
  set die_height $least_height
}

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

# Tie cells
# Each tied input gets a tie cell of its own. The SRAMs have some 250 tied pins
# each, and the placer would draw their ties out of the channels, so those are
# set down in the rows in front of their pins and fixed there.
repair_tie_fanout -separation 2

set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [expr {round($row_height * $dbu)}]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    }
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set box [[lindex $loads 0] getBBox]
    lappend ties [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst [lindex $loads 0]]
  }
}
set right_end [dict create]
set fixed 0
foreach tie [lsort -integer -index 0 $ties] {
  lassign $tie pin_x inst pin
  set width [[$inst getMaster] getWidth]
  set macro [[$pin getInst] getBBox]
  set candidates {}
  dict for {y segments} $rows_at {
    if {[[$pin getBBox] yMin] <= [$macro yMin] && $y + $row_step <= [$macro yMin]} {
      lappend candidates [list [expr {[$macro yMin] - $y}] $y]
    } elseif {[[$pin getBBox] yMin] > [$macro yMin] && $y >= [$macro yMax]} {
      lappend candidates [list [expr {$y - [$macro yMax]}] $y]
    }
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 3] {
    set y [lindex $candidate 1]
    set x [expr {$pin_x - $width / 2}]
    foreach segment [dict get $rows_at $y] {
      lassign $segment left right orient
      if {$x + $width <= $left || $x >= $right} {
        continue
      }
      set x [expr {$left + $site_step * (($x - $left) / $site_step)}]
      if {[dict exists $right_end $y]} {
        set x [expr {max($x, [dict get $right_end $y])}]
      }
      if {$x + $width <= $right && $x - $pin_x < 10 * $dbu} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set right_end $y [expr {$x + $width}]
        incr fixed
      }
      break
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      break
    }
  }
}
puts "floorplan: [llength $ties] ties of SRAM pins, $fixed fixed in front of their pins"

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/grid.tcl

check_macros
check_supplies

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
