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
# west band, clk_core at the end of the free edge nearer the core logic, pclk
# and scan_clk between them beside the APB pins.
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
place_pin -pin_name scan_clk -layer Metal2 -location [list [expr {($south_left + $south_right) / 2 + 20}] 0] -force_to_die_boundary

set south [port_names {p* irq core_rst_n fe_rst_n test_mode scan_en occ_* scan_in* scan_out*}]
set south [lsearch -all -inline -not -exact $south pclk]
set_io_pin_constraint -region bottom:$south_left-$south_right -pin_names $south

set groups {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend groups -group_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks {*}$groups
