# Picture of a layout from its DEF, with cells and macros and without the grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set signals [expr {$::env(IMAGE_SIGNALS) ? "true" : "false"}]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signals] -display_option [list Nets/Clock $signals] \
  $::env(IMAGE_PNG)
