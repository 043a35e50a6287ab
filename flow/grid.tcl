# Power grid
# Metal1 rails under the cells, TopMetal1 straps over the whole core, which are
# also the block's supply pins, and Metal5 straps across each SRAM's Metal4
# supply pins. Metal2 to Metal4 carry only the via stacks, and TopMetal2 stays
# free for the chip.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

foreach master_name {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  define_pdn_grid -name $master_name -macro -cells $master_name -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid $master_name -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0
  add_pdn_connect -grid $master_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $master_name -layers {Metal5 TopMetal1}
}

pdngen
