# Abstract of the routed block for the chip: outline, signal pins at the die
# edge, obstructions over Metal1 to TopMetal1, supply pins on TopMetal1

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Supply pin shapes on TopMetal1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set openings {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend openings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$openings eq {}} {
  puts stderr "ERROR: no VDD or VSS stripes on TopMetal1 in $::env(DEF)"
  exit 1
}

# TopMetal1 obstruction
# The obstruction leaves exactly the supply pin shapes open, which are the
# stripes. The chip lands its vias anywhere on a stripe, and any wider opening
# would let its router draw TopMetal1 beside the block's own grid.
set rows {}
set edges [list [$die yMin] [$die yMax]]
foreach opening $openings {
  lappend edges [lindex $opening 1] [lindex $opening 3]
}
set edges [lsort -integer -unique $edges]
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set bottom [lindex $edges $i]
  set top [lindex $edges $i+1]
  set cuts {}
  foreach opening $openings {
    lassign $opening x0 y0 x1 y1
    if {$y0 <= $bottom && $y1 >= $top} {
      lappend cuts [list $x0 $x1]
    }
  }
  set free {}
  set x [$die xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $x} {
      lappend free [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    lappend free [list $x [$die xMax]]
  }
  if {[llength $rows] && [lindex $rows end 2] eq $free} {
    lset rows end 1 $top
  } else {
    lappend rows [list $bottom $top $free]
  }
}
set rects ""
foreach row $rows {
  lassign $row bottom top free
  foreach span $free {
    lassign $span x0 x1
    append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {($x0 - [$die xMin]) / double($dbu)}] [expr {($bottom - [$die yMin]) / double($dbu)}] \
      [expr {($x1 - [$die xMin]) / double($dbu)}] [expr {($top - [$die yMin]) / double($dbu)}]]
  }
}

# Writer's TopMetal1 obstruction replaced
set channel [open $::env(LEF)]
set text [read $channel]
close $channel
if {![regsub {(\n    LAYER TopMetal1 ;\n)(     RECT [^\n]*\n)+} $text "\\1$rects" text]} {
  puts stderr "ERROR: no TopMetal1 obstruction in $::env(LEF)"
  exit 1
}
set channel [open $::env(LEF) w]
puts -nonewline $channel $text
close $channel
