# Picture of a placed layout, with the supply straps hidden so that the cells show

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
