# Pin placement
# Samples enter mid-height on the west edge and symbols leave mid-height on the
# east. Everything else is on the south edge, west of the state SRAM.

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# Pins in a given order
# Release 1.3 keeps release 1.2's pins on their edges and in their order, each
# at the same share of its edge's length in the smaller outline and on the
# nearest track. South pins keep their share of the edge on their side of the
# state SRAM. The table is written from 1.2's final DEF.
if {[info exists ::env(PIN_TABLE)]} {
  set table [open $::env(PIN_TABLE)]
  set lines [split [read $table] \n]
  close $table
  set pin_places [dict create]
  set placed 0
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name edge layer width height share
    if {$edge in {bottom_west bottom_east top}} {
      switch $edge {
        bottom_west { set along [expr {$share * $state_x}] }
        bottom_east { set along [expr {$state_x + $context_width + $share * ($die_width - $state_x - $context_width)}] }
        top { set along [expr {$share * $die_width}] }
      }
      set along [expr {0.48 * round($along / 0.48)}]
      set location [list $along [expr {$edge eq "top" ? $die_height : 0}]]
      if {$edge ne "top" && $along > $state_x - $halo && $along < $state_x + $context_width + $halo} {
        error "floorplan: pin $name falls under the state SRAM"
      }
    } else {
      set along [expr {0.42 * round($share * $die_height / 0.42)}]
      set location [list [expr {$edge eq "left" ? 0 : $die_width}] $along]
    }
    if {[dict exists $pin_places $edge,$along]} {
      error "floorplan: pins $name and [dict get $pin_places $edge,$along] at one place on the $edge edge"
    }
    dict set pin_places $edge,$along $name
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
    incr placed
  }
  set signals [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}}]]
  puts "floorplan: $placed pins placed in the order of $::env(PIN_TABLE)"
  if {$placed != $signals} {
    error "floorplan: $placed pins in $::env(PIN_TABLE) for $signals signal ports"
  }
} else {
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
}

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
