# Pin placement
# Samples enter mid-height on the west edge and symbols leave mid-height on the
# east. Everything else is on the south edge, west of the state SRAM.

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

set die_mid [expr {$die_height / 2}]
set_io_pin_constraint -region left:[expr {$die_mid - 100}]-[expr {$die_mid + 100}] \
  -pin_names [port_names {fe_valid fe_tag* fe_data*}]
set_io_pin_constraint -region right:[expr {$die_mid - 100}]-[expr {$die_mid + 100}] \
  -pin_names [port_names {sym_*}]

# Clock pins
# Each sits on the south edge where it is nearest its domain: clk_fe under the
# west band, clk_core at the end of the free edge nearer the core logic, and
# pclk beside the APB pins. scan_clk sits beside clk_core: in shift mode the
# core's tree is the deepest and sets the insertion delay, and the branches to
# the other two muxes need added delay anyway, so their longer wires cost
# nothing.
set south_left [expr {$column_left + 20}]
set south_right [expr {$state_x - 10}]
set core_centre [expr {($column_right + $core_right) / 2}]
set beyond_state [expr {$state_x + $context_width + 10}]
if {abs($beyond_state - $core_centre) < abs($south_right - $core_centre)} {
  set core_clock_x $beyond_state
} else {
  set core_clock_x $south_right
}
place_pin -pin_name clk_fe -layer Metal2 -location [list [expr {$core_left + $fe_band / 2}] 0] -force_to_die_boundary
place_pin -pin_name clk_core -layer Metal2 -location [list $core_clock_x 0] -force_to_die_boundary
place_pin -pin_name pclk -layer Metal2 -location [list [expr {($south_left + $south_right) / 2}] 0] -force_to_die_boundary
set scan_clock_x [expr {$core_clock_x == $beyond_state ? $core_clock_x + 20 : $core_clock_x - 20}]
place_pin -pin_name scan_clk -layer Metal2 -location [list $scan_clock_x 0] -force_to_die_boundary

set south [port_names {p* irq core_rst_n fe_rst_n test_mode scan_en occ_* scan_in* scan_out*}]
set south [lsearch -all -inline -not -exact $south pclk]
set_io_pin_constraint -region bottom:$south_left-$south_right -pin_names $south

set groups {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend groups -group_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks {*}$groups

# Pins of an earlier release
# A later release takes every signal pin's layer, shape and place from the
# earlier final DEF, so that the chip's wiring to the block stays as it is.
if {[info exists ::env(PIN_DEF)]} {
  set def [open $::env(PIN_DEF)]
  set text [read $def]
  close $def
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $text] 1]
  set copied 0
  foreach {all name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE (?:SIGNAL|CLOCK)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $section] {
    set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $units}]
    set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $units}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
      -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    incr copied
  }
  set signals [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}}]]
  puts "floorplan: $copied pins placed as in $::env(PIN_DEF)"
  if {$copied != $signals} {
    error "floorplan: $copied pins found in $::env(PIN_DEF) for $signals signal ports"
  }
}

# Clock entry regions
# Each clock's OCC, root clock gate and gate enable register sit in a small
# region right above its pin, so the trunk starts at the pin.
set entry_width 80.0
set entry_height 40.0
set state_left [expr {$state_x - $halo}]
set state_right [expr {$state_x + $context_width + $halo}]
foreach {clock patterns} {
  clk_core {u_occ_core.* u_core_gate.* u_core_gate_enable.*}
  clk_fe {u_occ_fe.* u_fe_gate.* u_fe_gate_enable.*}
  pclk {u_pclk_mux.*}
} {
  set pin_box [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set left [expr {max($core_left, $pin_x - $entry_width / 2)}]
  if {$pin_x >= $state_right} {
    set left [expr {max($left, $state_right)}]
  } elseif {$left + $entry_width > $state_left && $pin_x < $state_left} {
    set left [expr {$state_left - $entry_width}]
  }
  set region [odb::dbRegion_create $block ${clock}_entry]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round(($left + $entry_width) * $dbu)}] [expr {round(($core_bottom + $entry_height) * $dbu)}]
  set group [odb::dbGroup_create $region ${clock}_entry]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: region ${clock}_entry holds $count cells"
}
