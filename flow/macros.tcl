# Macro placement
# Rings stand in a column of three mirrored pairs west of the core logic, each
# pair with its pins facing a shared channel. The taps SRAM sits on the north
# edge with its pins facing south, the state SRAM on the south edge facing north.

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
if {[llength $rings] != 6 || [llength $contexts] != 2} {
  puts stderr "ERROR: expected 6 ring and 2 context SRAMs, found [llength $rings] and [llength $contexts]"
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
set halo 5.0
set pair_top $column_top
set channels {}
set gaps {}
foreach {upper lower} $rings {
  set upper_y [expr {$pair_top - $ring_height}]
  set lower_y [expr {$upper_y - $pair_channel - $ring_height}]
  place_macro -macro_name $upper -location [list $column_left $upper_y] -orientation R0 -exact
  place_macro -macro_name $lower -location [list $column_left $lower_y] -orientation MX -exact
  lappend channels [list $column_left [expr {$lower_y + $ring_height + $halo}] $column_right [expr {$upper_y - $halo}]] [list $upper $lower]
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

# SRAM regions
# Every SRAM output is registered with no logic in between, and flops that
# drive nothing but SRAM inputs launch them. Both kinds are kept in a region
# in front of the pins: the shared channel of a ring pair, or a strip along a
# context SRAM.
proc sram_flops {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend flops [$load getInst]
        }
      }
    } elseif {[llength [$net getBTerms]] == 0} {
      set driver ""
      set only_sram 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[$other getInst] ne $sram} {
          set only_sram 0
        }
      }
      if {$only_sram && $driver ne "" && [[$driver getMaster] findMTerm CLK] ne "NULL"} {
        lappend flops $driver
      }
    }
  }
  return [lsort -unique $flops]
}

proc sram_region {name box srams} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach sram $srams {
    foreach flop [sram_flops [$block findInst $sram]] {
      $group addInst $flop
      incr count
    }
  }
  puts "floorplan: region $name holds $count flops"
}

set pair 0
foreach {box pair_srams} $channels {
  sram_region channel_$pair $box $pair_srams
  incr pair
}
set strip 40.0
set state_top [expr {$core_bottom + $context_height}]
sram_region state_strip [list $state_x [expr {$state_top + $halo}] [expr {$state_x + $context_width}] [expr {$state_top + $halo + $strip}]] [list $state]
set taps_bottom [expr {$core_top - $context_height}]
sram_region taps_strip [list $taps_x [expr {$taps_bottom - $halo - $strip}] [expr {$taps_x + $context_width}] [expr {$taps_bottom - $halo}]] [list $taps]
