# Shift mode: the scan clock distribution, then hold repair in this mode
# In shift mode scan_clk reaches every flop through the two OCC muxes and the
# pclk test mux. Each mux gets its own branch from the pin: a strong trunk
# buffer beside the pin, a driver beside the mux, and between them the delay
# that lines the three domains' trees up with each other. The crossings between
# the functional domains have no hold check in the functional mode, so they are
# held here, where every flop runs on one clock.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/routing_layers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Scan clock muxes, found from the pin
# Buffers that earlier repair put between the pin and the muxes go, and one
# port buffer beside the pin drives the three branches.
set port_net [[$block findBTerm scan_clk] getNet]
set stray {}
set mux_inputs {}
set frontier [list $port_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [input_loads $net] {
    if {[string match sg13g2_buf_* [master_of $iterm]]} {
      lappend stray [[$iterm getInst] getName]
      lappend frontier [[output_of [$iterm getInst]] getNet]
    } elseif {[string match sg13g2_mux2_* [master_of $iterm]] && [[$iterm getMTerm] getName] eq "A1"} {
      lappend mux_inputs [pin_name $iterm]
    } else {
      puts stderr "ERROR: scan_clk reaches [pin_name $iterm], not a test clock mux"
      exit 1
    }
  }
}
if {[llength $mux_inputs] != 3} {
  puts stderr "ERROR: scan_clk reaches [llength $mux_inputs] test clock muxes, not 3: $mux_inputs"
  exit 1
}
if {[llength $stray]} {
  remove_buffers {*}$stray
  puts "test clock: removed [llength $stray] buffers between the pin and the muxes"
}
set pin_box [[$block findBTerm scan_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 10.0}]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$port_net getName]] -location [list $pin_x $trunk_y] \
  -buffer_name scan_clk_port -net_name scan_clk_port

# Branches
# Each branch is a chain of inverters, an even number of them: the first beside
# the pin, the last beside the mux so that the mux sees a sharp edge, and the
# others spaced along the run at most stage_length apart. A long run goes along
# the south edge, above any macro that stands on that edge. An inverter stage
# is about half the delay of a buffer, which keeps the far branches short.
# Names follow the domain that the mux feeds.
set stage_length 700.0

proc insert_inverter {cell load name x y} {
  set block [ord::get_db_block]
  set load_term [$block findITerm $load]
  set upstream [$load_term getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  $load_term disconnect
  $load_term connect $net
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set branches {}
foreach input $mux_inputs {
  set mux [$block findInst [file dirname $input]]
  set domain [lindex [split [$mux getName] .] 0]
  lassign [centre_of $mux] mux_x mux_y

  # Run of the branch: from the mux up, along, and down to the pin
  set run_y $trunk_y
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {[$box yMin] <= [[$block getCoreArea] yMin] && $right > min($pin_x, $mux_x) && $left < max($pin_x, $mux_x)} {
      set run_y [expr {max($run_y, [$box yMax] / double($dbu) + 15.0)}]
    }
  }
  set start [list $mux_x [expr {$mux_y + 8.0}]]
  set corners [list $start [list $mux_x $run_y] [list $pin_x $run_y] [list $pin_x $trunk_y]]
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $stage_length))) + 1}]
  if {$count % 2} {
    incr count
  }

  # Stages, from the mux back towards the pin
  set load $input
  for {set stage 0} {$stage < $count} {incr stage} {
    set walk [expr {$length * $stage / ($count - 1)}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$walk <= $leg + 1e-6} {
        set fraction [expr {$leg > 0 ? min(1.0, $walk / $leg) : 0.0}]
        set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}]
        set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]
        break
      }
      set walk [expr {$walk - $leg}]
    }
    set cell [expr {$stage == 0 ? "sg13g2_inv_4" : "sg13g2_inv_16"}]
    set name scan_clk_${domain}_stage$stage
    insert_inverter $cell $load $name $x $y
    set load $name/A
  }
  puts [format "test clock: %-11s branch of %.0f um in %d inverters" $domain $length $count]
  dict set branches $domain [dict create mux [$mux getName] driver scan_clk_${domain}_stage0 \
    x $mux_x y [expr {$mux_y + 16.0}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Sinks of each branch: register and SRAM clock pins behind the mux, through
# the tree's buffers, inverters and clock gates.
proc branch_sinks {mux_name} {
  set sinks {}
  set frontier [list [[output_of [[ord::get_db_block] findInst $mux_name]] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [input_loads $net] {
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master] && $pin in {A CLK}} {
        lappend frontier [[output_of [$iterm getInst]] getNet]
      } elseif {$pin in {CLK A_CLK B_CLK}} {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return $sinks
}

# Latest and earliest arrival over a branch's sinks at the slow corner
proc arrival_range {sinks} {
  set times {}
  set unclocked {}
  foreach sink $sinks {
    set time [get_property [get_pins $sink] arrival_max_rise]
    if {$time eq ""} {
      lappend unclocked $sink
    } else {
      lappend times $time
    }
  }
  if {[llength $unclocked] || ![llength $times]} {
    puts stderr "ERROR: [llength $unclocked] of [llength $sinks] sinks have no scan_clk arrival: [lrange $unclocked 0 4]"
    exit 1
  }
  set times [lsort -real $times]
  list [lindex $times 0] [lindex $times end]
}

proc report_branches {branches} {
  set ranges {}
  dict for {domain branch} $branches {
    lassign [arrival_range [dict get $branch sinks]] early late
    puts [format "test clock: %-11s %5d sinks, scan_clk arrival %.3f to %.3f ns at slow, %.3f at the mux output" \
      $domain [llength [dict get $branch sinks]] $early $late [get_property [get_pins [dict get $branch mux]/X] arrival_max_rise]]
    dict set ranges $domain [list $early $late]
  }
  return $ranges
}

dict for {domain branch} $branches {
  dict set branches $domain sinks [branch_sinks [dict get $branch mux]]
}
report_worst_slack -max
set ranges [report_branches $branches]

# Balance
# The trees behind the three muxes differ in depth, so each branch is delayed
# until the middle of its sinks' arrivals meets the latest middle. The spread
# over all sinks is then that of the widest tree alone. Delay cells go in front
# of the driver, the largest that does not overshoot first.
set latest_middle 0.0
dict for {domain range} $ranges {
  set middle [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
  set latest_middle [expr {max($latest_middle, $middle)}]
}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set tolerance 0.03
dict for {domain range} $ranges {
  set branch [dict get $branches $domain]
  set middle [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
  set wanted [expr {$latest_middle - $middle}]
  set mux_out [get_pins [dict get $branch mux]/X]
  set added {}
  set cells $delay_cells
  while {$wanted > $tolerance && [llength $cells]} {
    set before [get_property $mux_out arrival_max_rise]
    set cell [lindex $cells 0]
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [dict get $branch driver]/A] \
      -location [list [dict get $branch x] [dict get $branch y]] \
      -buffer_name scan_clk_${domain}_delay -net_name scan_clk_${domain}_delay]
    estimate_parasitics -placement
    set gained [expr {[get_property $mux_out arrival_max_rise] - $before}]
    if {$gained > $wanted + $tolerance} {
      remove_buffers [get_name $inst]
      estimate_parasitics -placement
      set cells [lrange $cells 1 end]
      continue
    }
    lappend added "$cell [format %.3f $gained]"
    set wanted [expr {$wanted - $gained}]
  }
  puts [format "test clock: %-11s delayed by %s, %.3f ns short of the latest middle" $domain \
    [expr {[llength $added] ? [join $added ", "] : "nothing"}] $wanted]
}
detailed_placement
estimate_parasitics -placement
set ranges [report_branches $branches]

# The resizer must leave the distribution as it was balanced.
foreach inst [$block getInsts] {
  if {[string match scan_clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Hold repair with every flop on scan_clk
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing timing_shift.txt

check_supplies 1

write_db $::env(OUT_DIR)/demod.odb
write_def $::env(OUT_DIR)/demod.def
write_verilog $::env(OUT_DIR)/demod.v
