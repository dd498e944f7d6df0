# Picture of the placed layout

# Read the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_IMAGE_DEF)

# Show the cells and macros
proc save_layout_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.5 $::env(LAYOUT_IMAGE)
}
gui::show save_layout_image false
