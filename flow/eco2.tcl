# ECO 2 on the final layout of release 2.0

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc stage_fail {text} {
  puts "eco: FAIL: $text"
  exit 1
}

# Load the final layout of release 2.0
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Record every cell's master, place and orientation
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $cells] cells in the start layout"

# Time the layout on extracted wires
proc extract_and_report {stage} {
  global results reports
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_$stage.spef
  read_spef $results/eco_$stage.spef
  set file $reports/eco_${stage}_timing.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "eco: $stage: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}
extract_and_report start

# Take out the metal fill, keeping every shape
# The router would see fill as wires of no net. Fill goes back once the new
# wires are in, less what stands too close to them.
set fills {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  lappend fills [list [$fill getTechLayer] [$fill needsOPC] [$fill maskNumber] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbFill_destroy $fill
}
puts "eco: [llength $fills] fill shapes taken out"

# Reconnect the spares in an edit session of the global router
global_route -start_incremental
source $::env(LAYOUT_DIR)/eco2_edit.tcl

# Hold every other routed net
# Each becomes a special net with its shapes copied as special wires, which
# the router leaves where they are and routes around. Its own wire stays as
# it was, and each of its shapes and vias is compared afterwards.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set held_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $eco_touched [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set signature {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
      lappend signature [list [$via getName] $x $y]
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      lappend signature [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set held_wires [$net getName] [lsort $signature]
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held"

# Keep the touched nets of 100 um or more on met3 and met4
# Their pin spans set the length, as in the flow's own rule for late nets,
# and they are routed ahead of the short ones. The spares' tie nets are left
# free, and a way into a pin may leave the two layers.
source $::env(ROUTE_LAYERS_HOOK)
source $::env(ECO_ROUTE_HOOK)
set long_nets {}
foreach net [dict values $eco_touched] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2 || [string match spare_* [$net getName]]} {
    continue
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= 100 * $dbu} {
    lappend long_nets $net
  }
}
puts "eco: [llength $long_nets] touched nets held to met3 and met4 and routed first: [lsort [lmap net $long_nets {$net getName}]]"
hold_nets_to_layers $long_nets met3 met4

# Space the spares' long outputs from their neighbours
# A spare's drive 2 output over 340 um of the crowded channel reads 0.2 fF/um
# and misses the 0.5 ns slew limit (run 106: 0.53 ns). These nets get three
# times the spacing on met3 and met4 and are routed before every other net,
# which kept them straight; twice the spacing left 0.51 ns (run 107), and
# twice the spacing on all five long nets, routed with the rest, made them
# detour (run 105).
create_ndr -name eco_spacing -spacing {met3 *3 met4 *3}
set spaced_nets {}
foreach net $long_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      lappend spaced_nets $net
      assign_ndr -ndr eco_spacing -net [$net getName]
    }
  }
}
set long_nets [concat $spaced_nets [lmap net $long_nets {expr {[lsearch -exact $spaced_nets $net] < 0 ? $net : [continue]}}]]
puts "eco: spare outputs with three times the spacing: [lsort [lmap net $spaced_nets {$net getName}]]"

# Route the touched nets
foreach net [dict values $eco_touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
route_nets_first $long_nets -output_drc $reports/eco_route_drc.rpt -verbose 1

# Cure antennas by routing alone
# A diode would be a new cell, so only bridges to another layer are allowed.
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  bridge_antennas $::env(ANTENNA_DIODE)
  route_nets_first $long_nets -output_drc $reports/eco_route_drc_bridged.rpt -verbose 1
  if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
    stage_fail "antenna violations remain after bridging"
  }
}

# Release the held nets and check their wires
# With the held nets' copies gone, the router's own check sees the layout as
# it will be written.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
check_routing $reports/eco_check_drc.rpt
set handle [open $reports/eco_check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  stage_fail "$violations routing violations in $reports/eco_check_drc.rpt"
}
puts "eco: no routing violations"
set changed {}
foreach net $held {
  set signature {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend signature [list [$via getName] $x $y]
    } else {
      lappend signature [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $signature] ne [dict get $held_wires [$net getName]]} {
    lappend changed [$net getName]
  }
}
if {[llength $changed]} {
  stage_fail "the wires of [llength $changed] held nets changed: [lrange $changed 0 19]"
}
puts "eco: the wires of [llength $held] held nets are unchanged"

# Check that no cell was added, removed, changed or moved
if {[llength [$block getInsts]] != [dict size $cells]} {
  stage_fail "the layout has [llength [$block getInsts]] cells, not [dict size $cells]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    stage_fail "new cell $name"
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $cells $name]} {
    stage_fail "cell $name changed from [dict get $cells $name]"
  }
}
puts "eco: [dict size $cells] cells, each with its master, place and orientation of the start"

# Put the fill back where it keeps its distance from the new wires
# The distance is the fill rules' own spacing to other shapes. New shapes are
# sorted into 20 um bins by layer, so that each fill shape meets only its
# neighbours.
set handle [open $::env(FILL_CONFIG)]
set rules [read $handle]
close $handle
set bin [expr {20 * $dbu}]
set spacing [dict create]
set bins [dict create]
foreach {match name} [regexp -all -inline {"name"\s*:\s*"(\w+)"} $rules] {
  if {[regexp "\"name\"\\s*:\\s*\"$name\"\[^\}\]*\"space_to_non_fill\"\\s*:\\s*(\[0-9.\]+)" $rules -> space]} {
    dict set spacing $name [expr {round($space * $dbu)}]
  }
}
if {[dict size $spacing] == 0} {
  stage_fail "no fill spacing read from $::env(FILL_CONFIG)"
}
puts "eco: fill spacing to other shapes by layer, in database units: $spacing"
proc add_blocker {layer x0 y0 x1 y1} {
  global spacing bins bin
  if {![dict exists $spacing $layer]} {
    return
  }
  set space [dict get $spacing $layer]
  set box [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
    for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
      dict lappend bins $layer,$i,$j $box
    }
  }
}
foreach net [dict values $eco_touched] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        add_blocker [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    } else {
      add_blocker [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
set kept 0
set dropped [dict create]
foreach fill $fills {
  lassign $fill layer opc mask x0 y0 x1 y1
  set name [$layer getName]
  set clear 1
  if {[dict exists $spacing $name]} {
    for {set i [expr {$x0 / $bin}]} {$clear && $i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$clear && $j <= $y1 / $bin} {incr j} {
        if {![dict exists $bins $name,$i,$j]} {
          continue
        }
        foreach box [dict get $bins $name,$i,$j] {
          if {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
            set clear 0
            break
          }
        }
      }
    }
  }
  if {$clear} {
    odb::dbFill_create $block $opc $mask $layer $x0 $y0 $x1 $y1
    incr kept
  } else {
    dict incr dropped $name
  }
}
puts "eco: $kept fill shapes put back, dropped beside the new wires: $dropped"

# Time the result on extracted wires
extract_and_report final

# Write the layout
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
