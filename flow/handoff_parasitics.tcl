# Nominal parasitics of the final layout for the hand-off SPEF
# The layout is read from its DEF with the kit's LEFs, so that every layer and
# cut keeps the kit's resistance. The flow's own database holds the values of
# its wire estimates instead (2 ohm a via against the kit's 20).

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

foreach layer [[ord::get_db_tech] getLayers] {
  switch [$layer getType] {
    ROUTING { puts "handoff: [$layer getName] [$layer getResistance] ohm a square" }
    CUT { puts "handoff: [$layer getName] [$layer getResistance] ohm a cut" }
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
