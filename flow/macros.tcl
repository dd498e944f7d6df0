# Macro placement and channel blockages

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place each macro found by master and instance path
set rows {}
foreach macro $floorplan_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $macro master] && [regexp [dict get $macro pattern] [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of [dict get $macro master] match [dict get $macro pattern]"
  }
  set inst [lindex $found 0]
  $inst setOrient [dict get $macro orient]
  $inst setLocation [expr {round([dict get $macro x] * $dbu)}] [expr {round([dict get $macro y] * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict set rows [dict get $macro row] [dict get $macro column] \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  puts "macros: [$inst getName] at [dict get $macro x] [dict get $macro y] [dict get $macro orient]"
}

# Every macro of the netlist is placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macros: [$inst getName] is not in the floorplan"
  }
}

# Keep logic out of the 60 um channels and the lower spine
# The placer fills the narrow channels between SRAMs, and global routing then
# overflows at their mouths, so they take soft blockages. The lower spine,
# between the middle row's macros, is kept for the wires between the channel
# and the south band: left open, it takes the overflow of the register block,
# whose own nets then crowd its mouth. The channel between the rows and the
# upper spine stay open for the pipeline and the register block.
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
lassign $floorplan_spine spine_x0 spine_x1
set channels {}
foreach row {north middle} {
  set boxes [dict get $rows $row]
  lassign [dict get $boxes 0] x0 y0
  lappend channels [list $core_x0 $y0 $x0 [lindex [dict get $boxes 0] 3]]
  foreach {west east} {0 1 2 3} {
    lassign [dict get $boxes $west] - west_y0 west_x1 west_y1
    lassign [dict get $boxes $east] east_x0 east_y0 - east_y1
    lappend channels [list $west_x1 [expr {min($west_y0, $east_y0)}] $east_x0 [expr {max($west_y1, $east_y1)}]]
  }
  lassign [dict get $boxes 3] - y0 x1 y1
  lappend channels [list $x1 $y0 $core_x1 $y1]
}
set north_top [lindex [dict get $rows north 0] 3]
set middle [dict get $rows middle]
lappend channels [list $spine_x0 [expr {min([lindex [dict get $middle 1] 1], [lindex [dict get $middle 2] 1])}] \
  $spine_x1 [expr {max([lindex [dict get $middle 1] 3], [lindex [dict get $middle 2] 3])}]]
lappend channels [list $core_x0 $north_top $spine_x0 $core_y1]
lappend channels [list $spine_x1 $north_top $core_x1 $core_y1]

# Keep both mouths of the channel between the table columns clear
# The context pipeline's nets run up that channel from the middle row's write
# ports and fan out where it meets the row channel, and the north frame
# table's write data runs the other way into the south band. With logic
# placed up to the mouths, global routing kept a track over at the top mouth
# (runs 80 and 81), and with the top mouth alone clear, at the bottom one
# (run 82); with both clear, it ended with none (run 84). The blockages
# reach 20 um into the row channel and the south band.
set mouth 20.0
lassign [dict get $middle 0] - west_y0 west_x1 west_y1
lassign [dict get $middle 1] east_x0 east_y0 - east_y1
lappend channels [list $west_x1 [expr {max($west_y1, $east_y1)}] $east_x0 [expr {max($west_y1, $east_y1) + $mouth}]]
lappend channels [list $west_x1 [expr {min($west_y0, $east_y0) - $mouth}] $east_x0 [expr {min($west_y0, $east_y0)}]]
foreach channel $channels {
  create_blockage -region $channel -soft
  puts "macros: soft blockage [join [lmap value $channel {format %.2f $value}] { }]"
}
