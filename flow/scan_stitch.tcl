# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set branch_master [$db findMaster sky130_fd_sc_hd__buf_8]

# Centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Driver of a net: {port NAME}, {pin ITERM} or nothing
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port and edge behind a clock pin, through buffers, inverters and gates
proc clock_of {iterm} {
  set edge rise
  if {[[$iterm getMTerm] getName] eq "CLK_N"} {
    set edge fall
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} {
      return [list [lindex $driver 1] $edge]
    }
    if {[lindex $driver 0] ne "pin"} {
      break
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(dl|sdl)clkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master -> - kind]} {
      if {$kind eq "inv"} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# Flop or latch behind a data pin, through buffers and one level of logic
proc data_sources {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [net_driver $net]
  if {[lindex $driver 0] ne "pin"} {
    return {}
  }
  set inst [[lindex $driver 1] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__(s?e?df|dl[xr])} $master] || [regexp {__conb_} $master]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set sources {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend sources {*}[data_sources $input [expr {$depth - 1}]]
    }
  }
  return $sources
}

# A synchronizer's first stage takes its data from another clock or a constant
proc first_stage {inst clock} {
  foreach source [data_sources [$inst findITerm D] 3] {
    if {[regexp {__conb_} [[$source getMaster] getName]]} {
      return 1
    }
    set source_clock [$source findITerm CLK]
    if {$source_clock eq "NULL"} {
      set source_clock [$source findITerm GATE]
    }
    if {$source_clock ne "NULL" && [lindex [clock_of $source_clock] 0] ne $clock} {
      return 1
    }
  }
  return 0
}

# Split items {x y ...} by location into groups of the given sizes
proc split_by_location {items sizes} {
  if {[llength $sizes] == 1} {
    return [list $items]
  }
  set half [expr {[llength $sizes] / 2}]
  set first 0
  foreach size [lrange $sizes 0 [expr {$half - 1}]] {
    incr first $size
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$first - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
    [split_by_location [lrange $sorted $first end] [lrange $sizes $half end]]]
}

# Order items {x y ...} as a snake of rows from the north
proc snake {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(([tcl::mathfunc::max {*}$xs] - $x0) * ($y1 - [tcl::mathfunc::min {*}$ys]), 1.0)}]
  set band [expr {min(max(sqrt(3.0 * $area / [llength $items]), 5.0), 200.0)}]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int(($y1 - $y) / $band)}]
    set along [expr {$row % 2 ? -($x - $x0) : ($x - $x0)}]
    lappend keyed [list $row $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Net on an output pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$iterm getBlock] $name]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops by clock
set flops {}
set left_out {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  lassign [clock_of $clock_pin] clock edge
  lassign [centre $inst] x y
  if {$clock ni {clk hclk} || $edge ne "rise"} {
    lappend left_out $inst
    continue
  }
  dict lappend flops $clock [list $x $y $inst]
}
set core_flops [dict get $flops clk]
set ahb_flops [expr {[dict exists $flops hclk] ? [dict get $flops hclk] : {}}]
set total [expr {[llength $core_flops] + [llength $ahb_flops]}]
puts "scan stitch: [llength $core_flops] clk flops, [llength $ahb_flops] hclk flops, [llength $left_out] left out"

# Chain lengths within one flop of each other
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
if {[llength $ahb_flops] > [lindex $sizes 0]} {
  error "scan stitch: [llength $ahb_flops] hclk flops do not fit in one chain of [lindex $sizes 0]"
}

set clock_by_inst {}
foreach clock [dict keys $flops] {
  foreach item [dict get $flops $clock] {
    dict set clock_by_inst [lindex $item 2] $clock
  }
}

# Move the last flop that is no synchronizer's first stage to the end
# A first stage may feed only its second stage in function, so it must not
# drive a scan output port or the lockup latch, which no case analysis cuts.
proc end_off_first_stage {order clock_by_inst} {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [first_stage [lindex $order $index] [dict get $clock_by_inst [lindex $order $index]]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan stitch: every flop of a segment is a synchronizer's first stage"
  }
  if {$index != $last} {
    puts "scan stitch: [[lindex $order $last] getName] is a first stage, [[lindex $order $index] getName] ends the segment"
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  return $order
}

# Split the clk flops by location, chain 0 taking fewer behind the hclk flops
set core_sizes [lreplace $sizes 0 0 [expr {[lindex $sizes 0] - [llength $ahb_flops]}]]
set groups [split_by_location $core_flops $core_sizes]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [end_off_first_stage [lmap item [snake [lindex $groups $chain]] {lindex $item 2}] $clock_by_inst]
  if {$chain == 0 && [llength $ahb_flops] > 0} {
    set head [end_off_first_stage [lmap item [snake $ahb_flops] {lindex $item 2}] $clock_by_inst]
    set order [concat $head $order]
  }
  lappend chains $order
}

# Find the port's net, behind its port buffer if it has one
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {__buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [output_net [[[lindex $loads 0] getInst] findITerm X] "${name}_buffered"]
  }
  return $net
}

# Drive an output port from a net, through its port buffer if it has one
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set driver [net_driver $old]
    if {[lindex $driver 0] eq "pin" && [llength [$old getITerms]] == 1} {
      set inst [[lindex $driver 1] getInst]
      if {[regexp {__buf_} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
        remove_unloaded $tied
        return
      }
    }
    $bterm disconnect
    remove_unloaded $old
  }
  $bterm connect $net
}

# Remove a net with no load, and the buffers and ties that drove only it
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {__(buf|conb)_} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {!$driving} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_unloaded $input
      }
    }
  }
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains, written by the scan stitch step"
puts $report "# chain position clock instance"
set chain 0
foreach order $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  set clock [dict get $clock_by_inst [lindex $order 0]]
  foreach inst $order {
    set inst_clock [dict get $clock_by_inst $inst]
    if {$inst_clock ne $clock} {
      # The lockup latch opens while the launching clock is low, so the
      # receiving flops keep half a cycle of hold on the common tester edge.
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      lassign [centre $inst] x y
      $lockup setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set previous [output_net [$lockup findITerm Q] "scan_lockup_${chain}_out"]
      puts $report "$chain $position lockup [$lockup getName]"
      set clock $inst_clock
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
    set launch $inst
    puts $report "$chain $position $inst_clock [$inst getName]"
    incr position
  }
  drive_port "scan_out\[$chain\]" $previous
  puts "scan stitch: chain $chain, $position flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
close $report

# Hold the flops left out, so that shift does not disturb them
foreach inst $left_out {
  [$inst findITerm SCD] connect [output_net [$inst findITerm Q] "[$inst getName]_scan"]
  puts "scan stitch: [$inst getName] ([[$inst getMaster] getName]) holds its value in shift"
}

# Buffer tree for scan_en, leaves by location
set enables {}
foreach order $chains {
  foreach inst $order {
    lassign [centre $inst] x y
    lappend enables [list $x $y [$inst findITerm SCE]]
  }
}
foreach inst $left_out {
  lassign [centre $inst] x y
  lappend enables [list $x $y [$inst findITerm SCE]]
}
proc buffer_groups {items limit master prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {[llength $items] / $count + ($index < [llength $items] % $count ? 1 : 0)}]
  }
  set buffers {}
  set index 0
  foreach group [split_by_location $items $sizes] {
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_${index}_out"]
    [$buffer findITerm X] connect $net
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

    # Put the buffer at the load nearest the middle, which is clear of macros
    set nearest [lindex [lsort -real -index 0 [lmap item $group {
      list [expr {abs([lindex $item 0] - $middle_x) + abs([lindex $item 1] - $middle_y)}] $item
    }]] 0 1]
    lassign $nearest x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend buffers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $buffers
}
set leaves [buffer_groups $enables 32 $leaf_master scan_enable_leaf]
set branches [buffer_groups $leaves 16 $branch_master scan_enable_branch]
set enable_net [port_net scan_en]
foreach branch $branches {
  [lindex $branch 2] connect $enable_net
}
puts "scan stitch: scan_en drives [llength $branches] branch buffers, [llength $leaves] leaf buffers, [llength $enables] flops"
