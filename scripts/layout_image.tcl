# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible [expr {$::env(IMAGE_SIGNALS) ? true : false}]
gui::set_display_controls "Nets/Clock" visible [expr {$::env(IMAGE_SIGNALS) ? true : false}]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
