# ECO 2 edit before routing

foreach name {ECO_START_DB ESTIMATE_DIR LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_estimate: FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_START_DB)
set dir $::env(ESTIMATE_DIR)

# List the physical-only cells
# Antenna diodes stay in the netlists, because the extracted parasitics name
# their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_ANTENNACELL"} {
      continue
    }
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}}]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || ![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist before and after the edit
file mkdir $dir/start $dir/edited
write_verilog -remove_cells $physical $dir/start/netlist.v
source [file dirname [info script]]/eco2_edit.tcl
write_verilog -remove_cells $physical $dir/edited/netlist.v
set handle [open $dir/edited/spare_pins.txt w]
foreach inst $eco_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      puts -nonewline $handle "[$inst getName]/[[$iterm getMTerm] getName] "
    }
  }
}
close $handle

# Read the signal wire capacitance of the flow's estimate
set handle [open $::env(LAYER_PARASITICS_FILE)]
set text [read $handle]
close $handle
if {![regexp -line {^set_wire_rc -signal .*-capacitance (\S+)} $text -> cap_per_um]} {
  puts "eco_estimate: FAIL: no signal wire capacitance in $::env(LAYER_PARASITICS_FILE)"
  exit 1
}

# Estimate each touched net's wire as the spanning tree of its pins
# Every other net keeps its extracted wires.
set handle [open $dir/edited/touched_loads.tcl w]
set table [open $dir/edited/touched_nets.txt w]
puts $table "# net pins tree_um wire_pf"
foreach name [lsort [dict keys $eco_touched]] {
  set net [dict get $eco_touched $name]
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $eco_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $eco_dbu}]]
  }
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  set length 0.0
  while {[llength $rest]} {
    set best -1
    set best_distance 0
    set index 0
    foreach point $rest {
      foreach node $tree {
        set distance [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set length [expr {$length + $best_distance}]
    lappend tree [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }
  set cap [expr {$length * $cap_per_um}]
  puts $handle [format "set_load %.5f \[get_nets {%s}\]" $cap $name]
  puts $table [format "%s %d %.1f %.4f" $name [llength $points] $length $cap]
  puts [format "eco_estimate: %-22s %2d pins %7.1f um %.4f pF" $name [llength $points] $length $cap]
}
close $handle
close $table

