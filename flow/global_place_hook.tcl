# After global placement

source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/sram_drivers.tcl

# Add the spare cells once the chains are stitched, so that no spare flop joins one
source $::env(LAYOUT_DIR)/spares.tcl

# Connect the supplies of the new cells
global_connect

# Keep the address drivers through repair
# global_connect passes over cells that are held, so they are held only now.
foreach driver $::sram_drivers {
  $driver setDoNotTouch 1
}

# Record the settings the layout was made with
set settings [open $::env(REPORTS_DIR)/layout_settings.txt w]
foreach name {
  DESIGN_NAME FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_CHANNEL FLOORPLAN_ROW_CHANNEL
  IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN
} {
  puts $settings "$name=[expr {[info exists ::env($name)] ? $::env($name) : {}}]"
}
close $settings
