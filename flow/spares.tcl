# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clusters of each unit, one for about every 1,500 of its cells
# The free-list unit has none of its own, because its 650 cells sit in the
# east of the row channel among the register block's clusters.
set units {
  regs     12
  enqueue  2
  ingress  2
  dequeue  2
}

# Cells of one cluster
# The register block's clusters hold a set-type flop, so that a reset value
# can change as ECO 1's did, and the hub staging's a delay cell for hold, as
# ECO 1's port fix used.
set cluster_cells {
  nand2_1  4
  nor2_1   4
  and2_1   2
  or2_1    2
  inv_2    4
  buf_2    2
  mux2_1   2
  xor2_1   2
  sdfrtp_1 2
}
set unit_cells {
  regs     {sdfstp_1 1}
  ingress  {dlygate4sd1_1 1}
  dequeue  {dlygate4sd1_1 1}
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc spare_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Split items {x y inst} by location into groups of nearly equal size
proc spare_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set first [expr {$count / 2}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {[llength $items] * $first / $count}]
  return [concat \
    [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Find the macros with their halo
# Global placement leaves some cells over a macro, where detailed placement
# would move a cluster started on them far away, so none starts there.
set halo [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc over_macro {macros x y} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Collect the placed cells of each unit
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {^u_([a-z]+)[./]} [$inst getName] -> unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend members $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Insert each cluster at the member cell nearest its centre
# The cells start on one spot, and detailed placement spreads them over the
# nearest free sites.
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "# Spare cells, written by the spare cell step after global placement"
puts $report "# instance cell cluster x_um y_um clock"
set spare_count 0
set held {}
set held_nets {}
foreach {unit clusters} $units {
  if {![dict exists $members $unit]} {
    error "spares: no placed cells of u_$unit"
  }
  set index 0
  foreach group [spare_split [dict get $members $unit] $clusters] {
    set cluster ${unit}_$index
    set middle_x [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
    set middle_y [expr {[::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    set nearest [lindex [lsort -real -index 0 [lmap item $group {
      if {[over_macro $macros [lindex $item 0] [lindex $item 1]]} continue
      list [expr {abs([lindex $item 0] - $middle_x) + abs([lindex $item 1] - $middle_y)}] [lindex $item 2]
    }]] 0 1]
    set box [$nearest getBBox]
    set x [$box xMin]
    set y [$box yMin]

    # Take the clock of most of the cluster's flops
    set votes {}
    foreach item $group {
      set clock_pin [[lindex $item 2] findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict incr votes [spare_clock_of $clock_pin]
      }
    }
    dict unset votes ""
    if {[dict size $votes] == 0} {
      error "spares: cluster $cluster has no clocked flop"
    }
    set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set clock_net [[$block findBTerm $clock] getNet]

    # Add the tie cell and its two nets
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    set high [odb::dbNet_create $block spare_${cluster}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]

    # Add the cells, every input tied low and the flops' reset and set high
    set kinds $cluster_cells
    if {[dict exists $unit_cells $unit]} {
      lappend kinds {*}[dict get $unit_cells $unit]
    }
    foreach {kind number} $kinds {
      set master [$db findMaster sky130_fd_sc_hd__$kind]
      for {set n 0} {$n < $number} {incr n} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK     { $iterm connect $clock_net }
            RESET_B -
            SET_B   { $iterm connect $high }
            default { $iterm connect $low }
          }
        }
        lappend cells $inst
      }
    }

    # Place the cluster
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts $report [format "%s %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $cluster \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
      incr spare_count
    }
    lappend held {*}$cells
    lappend held_nets $low $high
    puts [format "spares: cluster %s, %d cells at (%.1f, %.1f) um, flops on %s" $cluster [llength $cells] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
    incr index
  }
}
close $report

# Connect their supplies, then hold them through repair
# global_connect passes over held cells. The flops stay free, because the
# clock tree builder reconnects their clock pins and stops on a held flop.
global_connect
foreach inst $held {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "spares: $spare_count cells written to spare_cells.txt"
