# Shared tie cells

# The floorplan gives every tied input a tie cell of its own. A tie cell is
# 7.3 um2, and the registers without a reset tie their reset pins high, so
# those ties alone came to some 45,000 um2 of the six-channel engine. Ties of
# standard-cell inputs are merged here by place: the loads of each tile of the
# given size, sorted along the rows, are cut into groups of at most the given
# count, and each group keeps one tie, moved to its loads' centre for the
# legalizer. Ties of SRAM pins are merged only with their neighbours along the
# pin edge, and the kept ones stay where the floorplan set them down.
proc share_ties {loads_per_tie tile_um {sram_span_um 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {round($tile_um * $dbu)}]
  set groups [dict create]
  set sram_pins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    incr before
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$inst isDoNotTouch]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock]} {
      if {$sram_span_um > 0} {
        lassign [$load getAvgXY] found pin_x pin_y
        dict lappend sram_pins [list $master [[$load getInst] getName] $pin_y] [list $pin_x $inst $load]
      }
      continue
    }
    lassign [[$load getInst] getLocation] x y
    dict lappend groups [list $master [expr {$x / $tile}] [expr {$y / $tile}]] [list $y $x $inst $load]
  }

  set removed 0
  dict for {key members} $groups {
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $loads_per_tie} {
      set group [lrange $members $first [expr {$first + $loads_per_tie - 1}]]
      set kept [lindex $group 0 2]
      set kept_net [[lindex $group 0 3] getNet]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member y x inst load
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $kept} {
          continue
        }
        set net [$load getNet]
        $load disconnect
        $load connect $kept_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $kept setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $kept setPlacementStatus PLACED
    }
  }
  # Tied SRAM pins of one polarity lie a few um apart along the pin edge, so
  # neighbours within the span share the tie in front of their middle pin,
  # which keeps its place. Two pins of one net closer than 1 um were joined
  # by the router with a notch under the Metal2 spacing (M2.b), so such a pin
  # keeps its own tie. Repair gives a fixed tie one load again unless its net
  # is left alone.
  set sram_removed 0
  set span [expr {round($sram_span_um * $dbu)}]
  set gap [expr {round(1.0 * $dbu)}]
  dict for {key members} $sram_pins {
    set groups {}
    set group {}
    foreach member [lsort -integer -index 0 $members] {
      set pin_x [lindex $member 0]
      if {[llength $group] && $pin_x - [lindex $group end 0] < $gap} {
        continue
      }
      if {[llength $group] && ($pin_x - [lindex $group 0 0] > $span || [llength $group] == $loads_per_tie)} {
        lappend groups $group
        set group {}
      }
      lappend group $member
    }
    lappend groups $group
    foreach group $groups {
      set count [llength $group]
      if {$count < 2} {
        continue
      }
      set middle [lindex $group [expr {$count / 2}]]
      set kept_net [[lindex $middle 2] getNet]
      foreach member $group {
        lassign $member pin_x inst load
        if {$inst eq [lindex $middle 1]} {
          continue
        }
        set net [$load getNet]
        $load disconnect
        $load connect $kept_net
        $inst setPlacementStatus PLACED
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr sram_removed
      }
      $kept_net setDoNotTouch 1
    }
  }
  puts "ties: $sram_removed ties of SRAM pins merged, neighbours within $sram_span_um um and at least 1 um apart sharing one"
  puts "ties: $before tie cells, $removed merged into shared ones, at most $loads_per_tie loads in tiles of $tile_um um"
}
