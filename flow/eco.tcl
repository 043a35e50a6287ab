# ECO on the routed layout: slew and load repair on extracted wires, then a
# local reroute of the nets whose cells changed

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/routing_layers.tcl

# Extracted wires, as sign-off takes them
source $::env(FLOW_DIR)/extraction.tcl
read_corner_parasitics routed

# Cells as they stand
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# Repair
# The SRAM address pins allow 0.595 ns of slew, so the margins are wide. Hold
# into the SRAMs gets a little in hand over what the extracted wires show.
remove_fillers
global_route -start_incremental

repair_design -slew_margin 30 -cap_margin 30
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file [file join $::env(OUT_DIR) congestion.rpt]

# Fill and route
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies 1
set drc_report [file join $::env(OUT_DIR) drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

set antenna_report [file join $::env(OUT_DIR) antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}
puts "eco: $antennas antenna violations"

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
