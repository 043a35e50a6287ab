# Abstract of the routed block for the chip: outline, signal pins at the die
# edge, obstructions over Metal1 to Metal5, supply pins on TopMetal1

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

write_abstract_lef -bloat_occupied_layers $::env(LEF)

# TopMetal1 holds only the supply stripes: the whole-die obstruction there
# becomes the stripes themselves, so the chip reaches the supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripes ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      append stripes [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
        [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}
set channel [open $::env(LEF)]
set text [read $channel]
close $channel
if {![regsub {(\n    LAYER TopMetal1 ;\n)     RECT [^\n]*\n} $text "\\1$stripes" text] || $stripes eq ""} {
  puts stderr "ERROR: no TopMetal1 obstruction or no supply stripes on TopMetal1"
  exit 1
}
set channel [open $::env(LEF) w]
puts -nonewline $channel $text
close $channel
