# Functional ECO on the routed release: a logic patch, placed and routed locally

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/routing_layers.tcl
source $::env(FLOW_DIR)/extraction.tcl
source $::env(FLOW_DIR)/functional_eco_steps.tcl

file mkdir $::env(OUT_DIR)
set started [clock seconds]
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_report [file join $::env(OUT_DIR) drc.rpt]
set antenna_report [file join $::env(OUT_DIR) antenna.rpt]

# Release state
set release_cells [cell_state]
set release_pins [pin_state]
set release_wires [wire_state]
set release_rows [llength [$block getRows]]
set release_ports [port_state]
set release_frozen [frozen_cells]

# Patch
foreach name {eco_cells eco_nets eco_pins eco_reconnect} {
  set $name {}
}
source $::env(PATCH)

remove_fillers
global_route -start_incremental

set new_nets {}
foreach name $eco_nets {
  set name [db_name $name]
  if {[$block findNet $name] ne "NULL"} {
    eco_error "patch net $name exists already"
  }
  lappend new_nets [odb::dbNet_create $block $name]
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set name [db_name $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$master getType] ne "CORE"} {
    eco_error "patch cell $name: $master_name is no standard cell of the library"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_error "patch cell $name exists already"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

foreach connection $eco_pins {
  lassign $connection inst_name pin net_name
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL" || $inst ni $new_cells} {
    eco_error "eco_pins names $inst_name, which is no new cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "$inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    eco_error "$inst_name/$pin is connected twice"
  }
  $iterm connect [find_net $net_name]
}

# Reconnected registers
set sweep_start {}
foreach connection $eco_reconnect {
  lassign $connection inst_name pin net_name
  set inst [find_inst $inst_name]
  if {$inst in $new_cells} {
    eco_error "eco_reconnect names the new cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error "$inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend sweep_start [$old getName]
  }
  $iterm connect $net
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      eco_error "input [$inst getName]/[[$iterm getMTerm] getName] of the patch is left open"
    }
  }
  if {![drives_load $inst]} {
    puts "functional_eco: warning, new cell [$inst getName] drives nothing"
  }
}
foreach net $new_nets {
  if {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
    eco_error "patch net [$net getName] has no driver"
  }
}

# Dead logic
set swept [sweep_dead_logic $sweep_start $new_cells]
puts "functional_eco: patch adds [llength $new_cells] cells and [llength $new_nets] nets, sweep removes [lindex $swept 0] cells and [lindex $swept 1] nets"

# Placement of the new cells
global_connect
place_at_centroids $new_cells
legalize $release_cells

# Route of the patch
set touched [changed_nets $release_cells $release_pins]
set patch_nets {}
foreach net $touched {
  lappend patch_nets [$net getName]
}
reroute $touched
repair_antenna_rounds

# Repair on extracted wires
# The repair keeps to the cells on paths through the patch, so that margins
# the release already spent elsewhere are not reopened. The clock network is
# held throughout, so the tree and the registers' clock pins stay put.
read_corner_parasitics eco_patch
puts "functional_eco: after the patch [format_slacks [worst_slacks]]"

remove_fillers
set repaired_cells [cell_state]
set repaired_pins [pin_state]
set scope [patch_cone $patch_nets]
set scope_names {}
foreach inst $scope {
  lappend scope_names [$inst getName]
}
puts "functional_eco: repair scope of [llength $scope] cells"
global_route -start_incremental
set held [hold_for_repair $scope]
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup
repair_timing -hold -hold_margin 0.05
release_held $held

# Paths that the patch does not cross can still fail, from the coupling of its
# new wires; only those open the rest of the logic, and slew and load are then
# repaired without margin, which leaves the release's own margins as they were.
set outside [violations_outside $scope_names]
set limits [limit_violations]
puts "functional_eco: after the repair [format_slacks [worst_slacks]]; outside the scope [dict get $outside setup] setup and [dict get $outside hold] hold violations; limits $limits"
if {[dict get $outside setup] || [dict get $outside hold] || $limits ne {0 0 0}} {
  set held [hold_for_repair {}]
  if {$limits ne {0 0 0}} {
    repair_design
  }
  if {[dict get $outside setup]} {
    repair_timing -setup
  }
  if {[dict get $outside hold]} {
    repair_timing -hold -hold_margin 0.05
  }
  release_held $held
}
legalize $repaired_cells

reroute [changed_nets $repaired_cells $repaired_pins]
set antennas [repair_antenna_rounds]
set violations [router_violations]

# Checks and results
check_placement -verbose
check_macros
check_supplies 1
check_frozen $release_cells $release_rows $release_ports $release_frozen

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def

read_corner_parasitics eco
report_stage_timing eco_timing.txt
set final [worst_slacks]
set limits [limit_violations]

if {[dict get $final worst_setup_slow] < 0 || [dict get $final worst_hold_fast] < 0} {
  puts "functional_eco: warning, timing is not met: [format_slacks $final]; see eco_timing.txt"
}

# Figures against the release
set final_cells [cell_state]
set final_wires [wire_state]
set added 0
set removed 0
set resized 0
set moved 0
foreach name [dict keys $final_cells] {
  if {![dict exists $release_cells $name]} {
    incr added
  }
}
dict for {name before} $release_cells {
  if {![dict exists $final_cells $name]} {
    incr removed
    continue
  }
  set after [dict get $final_cells $name]
  if {[lindex $after 0] ne [lindex $before 0]} {
    incr resized
  }
  if {[lrange $after 1 end] ne [lrange $before 1 end]} {
    incr moved
  }
}
set rerouted 0
set clock_rerouted 0
dict for {name wire} $final_wires {
  if {[dict exists $release_wires $name] && [dict get $release_wires $name] eq $wire} {
    continue
  }
  incr rerouted
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    incr clock_rerouted
  }
}
set deleted 0
foreach name [dict keys $release_wires] {
  if {![dict exists $final_wires $name]} {
    incr deleted
  }
}
set minutes [expr {([clock seconds] - $started) / 60.0}]

set channel [open [file join $::env(OUT_DIR) eco_figures.txt] w]
puts $channel "# Counted against the release database $::env(DATABASE), patch $::env(PATCH)"
puts $channel "# Fill and tap cells are excluded from every count. A resized cell that also"
puts $channel "# moved counts under both. A net counts as rerouted when it is new or its wire"
puts $channel "# differs from the release, also where the router only shifted it to make way;"
puts $channel "# deleted nets count apart."
puts $channel "cells_added $added"
puts $channel "cells_removed $removed"
puts $channel "cells_resized $resized"
puts $channel "cells_moved $moved"
puts $channel "nets_rerouted $rerouted"
puts $channel "nets_deleted $deleted"
puts $channel "clock_nets_rerouted $clock_rerouted"
puts $channel "patch_cells [llength $new_cells]"
puts $channel "swept_cells [lindex $swept 0]"
puts $channel "# Worst slack over all clocks of the mode, ns, on extracted wires"
dict for {key slack} $final {
  puts $channel [format "%s %.3f" $key $slack]
}
puts $channel "max_slew_violations [lindex $limits 0]"
puts $channel "max_capacitance_violations [lindex $limits 1]"
puts $channel "max_fanout_violations [lindex $limits 2]"
puts $channel "antenna_violations $antennas"
puts $channel "router_violations $violations"
puts $channel [format "run_time_minutes %.1f" $minutes]
close $channel

puts [format "functional_eco: %d added, %d removed, %d resized, %d moved, %d nets rerouted; %s; %d slew, %d load, %d fanout, %d antenna and %d router violations; %.1f min" \
  $added $removed $resized $moved $rerouted [format_slacks $final] {*}$limits $antennas $violations $minutes]

if {$antennas || $violations} {
  eco_error "$antennas antenna and $violations router violations are left, see $antenna_report and $drc_report"
}
