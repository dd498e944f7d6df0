# Power grid

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and met5 straps over the whole core
# The grid is sized for 100 mW, the SRAMs' 32 mW and the logic's estimate with
# margin. The met5 straps drop under 6 mV even if the block is fed at its west
# and east ends alone, against the 54 mV allowed.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2

# Place met4 strap pairs over the middle of each macro column and at the core's ends
# Each met4 strap joins every rail that it crosses through a stack of vias,
# which blocks the met3 tracks beside the rail. The row channel carries 15 to
# 20 east-west wires a gcell over most of its length, so straps every 27 um
# left it short of tracks where they crossed its busiest parts. Its traffic is
# lightest over the middle of each macro column, so the pairs go there and at
# the core's ends, and in the channels between the first two and the last two
# columns (below). The rails then span at most about 675 um between pairs, over
# the spine, and drop about 2 mV at the logic's estimated current. pdngen adds
# a pair in each other channel between macros, whose short rows have no other
# strap.
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set strap_width 1.6
set strap_spacing 1.6
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set centers [list [expr {$core_x0 + 30.0}] [expr {$core_x1 - 30.0}]]
foreach column {0 1 2 3} {
  foreach macro $floorplan_macros {
    if {[dict get $macro column] == $column && [dict get $macro row] eq "middle"} {
      set width [expr {[[[ord::get_db] findMaster [dict get $macro master]] getWidth] / double([$block getDbUnitsPerMicron])}]
      lappend centers [expr {[dict get $macro x] + $width / 2}]
    }
  }
}
# Pairs also run down the channels between the first two and the last two
# macro columns, where pdngen would otherwise add its own only beside the
# macros. Through the south band they halve the span of the rails, whose
# single-cut via into the strap at the end of a long span was the grid's
# most loaded item for electromigration (run 71).
foreach {west east} {0 1 2 3} {
  set west_edge {}
  set east_edge {}
  foreach macro $floorplan_macros {
    if {[dict get $macro row] ne "middle"} {
      continue
    }
    foreach other $floorplan_macros {
      if {[dict get $other row] eq "north" && [dict get $other column] == [dict get $macro column]
          && [dict get $other x] != [dict get $macro x]} {
        error "pdn: the macro rows differ in column [dict get $macro column], so a pair down its channel would cross a macro"
      }
    }
    set x [dict get $macro x]
    if {[dict get $macro column] == $west} {
      set width [expr {[[[ord::get_db] findMaster [dict get $macro master]] getWidth] / double([$block getDbUnitsPerMicron])}]
      set west_edge [expr {$x + $width}]
    } elseif {[dict get $macro column] == $east} {
      set east_edge $x
    }
  }
  lappend centers [expr {($west_edge + $east_edge) / 2}]
}
foreach center [lsort -real $centers] {
  set offset [expr {$center - $core_x0 - $pair_width / 2}]
  add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
    -pitch $core_width -offset $offset -number_of_straps 2
  puts "pdn: met4 strap pair at x [format %.2f $center]"
}
add_pdn_connect -grid core -layers {met1 met4} -min_width_layers {met2 met3}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs' met4 rings to the met5 straps
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
