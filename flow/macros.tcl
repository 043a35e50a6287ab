# Macro placement
# Rings stand in a column of mirrored pairs west of the core logic, each pair
# with its pins facing a shared channel. The taps SRAM sits on the north edge
# with its pins facing south, the state SRAM on the south edge facing north.

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_site {value origin step} {
  expr {$origin + $step * round(($value - $origin) / $step)}
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set rings [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set contexts [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $rings] != $ring_count || [llength $contexts] != 2} {
  puts stderr "ERROR: expected $ring_count ring and 2 context SRAMs, found [llength $rings] and [llength $contexts]"
  exit 1
}
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]

# Ring column
# The west band takes the front end's share of the cells, by its share of the
# flops, at a density of 0.6.
set fe_band [on_site [expr {max(100.0, $fe_share * $cell_area * $growth / (0.6 * $core_height))}] 0 $site_width]
puts [format "floorplan: front end %.0f%% of the flops, west band %.1f um" [expr {100 * $fe_share}] $fe_band]
set column_left [on_site [expr {$core_left + $fe_band}] $core_left $site_width]
set column_right [expr {$column_left + $ring_width}]
set column_top [on_site [expr {$core_top - ($core_height - $column_height) / 2}] $core_bottom $row_height]
set pair_top $column_top
set channels {}
set gaps {}
foreach {upper lower} $rings {
  set upper_y [expr {$pair_top - $ring_height}]
  set lower_y [expr {$upper_y - $pair_channel - $ring_height}]
  place_macro -macro_name $upper -location [list $column_left $upper_y] -orientation R0 -exact
  place_macro -macro_name $lower -location [list $column_left $lower_y] -orientation MX -exact
  lappend channels [list $column_left [expr {$lower_y + $ring_height + $halo}] $column_right [expr {$upper_y - $halo}]]
  if {$pair_top < $column_top} {
    lappend gaps [list $column_left $pair_top $column_right [expr {$pair_top + $pair_gap}]]
  }
  set pair_top [expr {$lower_y - $pair_gap}]
}

# Cells stranded between two pairs could reach neither channel, so the gaps stay empty.
foreach box $gaps {
  create_blockage -region $box
}

# Context SRAMs
set taps [lsearch -inline -glob $contexts *tap*]
set state [lsearch -inline -glob $contexts *state*]
if {$taps eq "" || $state eq ""} {
  puts stderr "ERROR: context SRAMs not told apart by name: $contexts"
  exit 1
}
set context_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set context_width [expr {[$context_master getWidth] / double($dbu)}]
set context_height [expr {[$context_master getHeight] / double($dbu)}]
set logic_width [expr {$core_right - $column_right}]
set pin_corridor 220.0
set state_x [on_site [expr {min($column_right + $pin_corridor, $core_right - $context_width)}] $core_left $site_width]
set taps_x [on_site [expr {$core_right - $context_width - max(0, ($logic_width - $context_width) / 3)}] $core_left $site_width]
place_macro -macro_name $state -location [list $state_x $core_bottom] -orientation MX -exact
place_macro -macro_name $taps -location [list $taps_x [expr {$core_top - $context_height}]] -orientation R0 -exact

foreach name [concat $rings $contexts] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows stop one halo short of every macro edge.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Metal1 beside the SRAMs
# The SRAMs' Metal1 is wide, so a wire beside it needs 0.22 um (M1.e), but the
# router held one to 0.21 along a ring's pin edge. No SRAM pin is on Metal1,
# so Metal1 routing is kept 0.5 um clear of every SRAM, well inside the halo
# and away from the rails of the rows that end there.
set metal1 [[[$block getDataBase] getTech] findLayer Metal1]
set clear [expr {round(0.5 * $dbu)}]
foreach name [concat $rings $contexts] {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $metal1 \
    [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
    [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]
}

# Channels
# Global placement keeps logic out of the channels, whose tracks the SRAM pins
# need, but clock and repair buffers may still go in next to the capture flops,
# which stand fixed at the pins. A region here had kept those buffers out too,
# so that clock leaves reached into the channels over 200 um of wire.
foreach box $channels {
  create_blockage -region $box -soft
}
