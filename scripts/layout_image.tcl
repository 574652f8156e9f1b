# Picture of a layout from its DEF, with cells and macros and without the grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Highlights are drawn only when openroad runs with -gui, which works offscreen
# too. Without it they would be dropped with an info message, so stop instead.
if {([info exists ::env(IMAGE_HIGHLIGHT)] || [info exists ::env(IMAGE_NETS)]) && ![gui::enabled]} {
  error "IMAGE_HIGHLIGHT and IMAGE_NETS need openroad -gui"
}

# Highlighted instances
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  set highlighted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $::env(IMAGE_HIGHLIGHT) {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name 3
        incr highlighted
        break
      }
    }
  }
  if {$highlighted == 0} {
    error "no instance matches IMAGE_HIGHLIGHT"
  }
  puts "highlighted instances: $highlighted"
}

# Highlighted nets
if {[info exists ::env(IMAGE_NETS)]} {
  set file [open $::env(IMAGE_NETS)]
  set nets [split [string trim [read $file]] "\n"]
  close $file
  foreach net $nets {
    gui::highlight_net $net 2
  }
  puts "highlighted nets: [llength $nets]"
}

# Picture area in um, the die unless given
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
} elseif {[gui::enabled]} {
  # The offscreen window has no size, so save_image needs the area.
  set die [[ord::get_db_block] getDieArea]
  set corners {}
  foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend corners [ord::dbu_to_microns $coordinate]
  }
  set area [list -area $corners]
}
file delete $::env(IMAGE_PNG)
set signals [expr {$::env(IMAGE_SIGNALS) ? "true" : "false"}]
save_image {*}$area -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signals] -display_option [list Nets/Clock $signals] \
  $::env(IMAGE_PNG)

# save_image only warns when it writes nothing
if {![file exists $::env(IMAGE_PNG)]} {
  error "no picture written to $::env(IMAGE_PNG)"
}
