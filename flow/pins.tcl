# Pins by interface and edge

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]

# Supply ports take no pin here
proc is_supply {bterm} {
  set net [$bterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
}

# Ports in name order, bits ascending
proc ports_matching {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[is_supply $bterm]} {
      continue
    }
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
      lappend ports [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
    }
  }
  return [lmap port [lsort -index 0 [lsort -integer -index 1 $ports]] {lindex $port 2}]
}

# Spread ports evenly along one edge, on the layer's tracks
proc place_edge {ports edge layer_name from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {[$layer getWidth] / $dbu}]
  set length 1.0
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] origin - step
  } else {
    lassign [$grid getGridPatternY 0] origin - step
  }
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set pitch [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {($origin + round(($along * $dbu - $origin) / $step) * $step) / $dbu}]
    switch $edge {
      south {set location [list $along [expr {[$die yMin] / $dbu + $length / 2}]]}
      north {set location [list $along [expr {[$die yMax] / $dbu - $length / 2}]]}
      east {set location [list [expr {[$die xMax] / $dbu - $length / 2}] $along]}
      west {set location [list [expr {[$die xMin] / $dbu + $length / 2}] $along]}
    }
    if {$edge in {south north}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    lappend ::placed_ports $port
    incr index
  }
  puts "pins: $edge edge, $layer_name, [lindex $ports 0] to [lindex $ports end], $count pins at [format %.2f $pitch] um"
}
set ::placed_ports {}

# Hub buses on the south edge, in the hub's order from the west
set core_x0 [lindex $floorplan_core 0]
set core_x1 [lindex $floorplan_core 2]
set hub_ports {}
foreach prefix {bw_ br_ ci_ co_} {
  set data [ports_matching "^${prefix}.*data\\\["]
  set other [ports_matching "^${prefix}"]
  set control [lmap port $other {
    if {$port in $data} continue
    set port
  }]
  lappend hub_ports [concat $control $data]
}
set hub_count 0
foreach ports $hub_ports {
  incr hub_count [llength $ports]
}
set from $core_x0
foreach ports $hub_ports {
  set to [expr {$from + ($core_x1 - $core_x0) * [llength $ports] / double($hub_count)}]
  place_edge $ports south met2 $from $to
  set from $to
}

# Scheduler on the east edge, level with the channel between the macro rows,
# or over the span that PINS_EAST_SPAN gives
lassign $floorplan_row_channel channel_y0 channel_y1
if {[info exists ::env(PINS_EAST_SPAN)] && $::env(PINS_EAST_SPAN) ne ""} {
  if {[llength $::env(PINS_EAST_SPAN)] != 2 || ![string is double -strict [lindex $::env(PINS_EAST_SPAN) 0]]
      || ![string is double -strict [lindex $::env(PINS_EAST_SPAN) 1]]} {
    error "pins: PINS_EAST_SPAN '$::env(PINS_EAST_SPAN)' is not two numbers"
  }
  lassign $::env(PINS_EAST_SPAN) channel_y0 channel_y1
}
place_edge [ports_matching {^sch_}] east met3 $channel_y0 $channel_y1

# Test, clocks, resets and AHB on the north edge over the spine
set north_ports [concat \
  [ports_matching {^scan_in\[}] \
  [ports_matching {^scan_en$}] \
  [ports_matching {^test_mode$}] \
  [ports_matching {^rst_n$}] \
  [ports_matching {^clk$}] \
  [ports_matching {^hclk$}] \
  [ports_matching {^hresetn$}] \
  [ports_matching {^h(sel|trans|write|size|ready|addr|wdata)(\[|$)}] \
  [ports_matching {^h(rdata|readyout|resp)(\[|$)}] \
  [ports_matching {^irq$}] \
  [ports_matching {^scan_out\[}]]
# A narrow spine spreads them wider, at least four met2 tracks apart.
lassign $floorplan_spine spine_x0 spine_x1
set north_pitch [expr {max(($spine_x1 - $spine_x0) / [llength $north_ports], 1.84)}]
set north_middle [expr {($spine_x0 + $spine_x1) / 2.0}]
set north_half [expr {$north_pitch * [llength $north_ports] / 2.0}]
place_edge $north_ports north met2 [expr {$north_middle - $north_half}] [expr {$north_middle + $north_half}]

# Every port has its edge
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![is_supply $bterm] && [$bterm getName] ni $::placed_ports} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no edge is planned for [join $unplaced { }]"
}
