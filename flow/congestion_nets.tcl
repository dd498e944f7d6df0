# Nets through the overflowing gcells

set report_file $::env(CONGESTION_REPORT)
set out_file $::env(CONGESTION_NETS)
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Read the router's congestion report
set entries {}
set entry {}
set handle [open $report_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type: (\S+) congestion} $line -> direction]} {
    set entry [dict create direction $direction nets {}]
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set nets {}
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name]} {
        error "congestion_nets: unknown source '$source' in $report_file"
      }
      lappend nets [string map {"\\" ""} $name]
    }
    dict set entry nets $nets
  } elseif {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
    dict set entry capacity $capacity
    dict set entry usage $usage
    dict set entry over $over
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    dict set entry box [list $x0 $y0 $x1 $y1]
    lappend entries $entry
  } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
    error "congestion_nets: unparsed line '$line' in $report_file"
  }
}
close $handle
puts "congestion_nets: [llength $entries] congested gcells in $report_file"

# Trace a net through inserted buffers to the logic on both sides
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)_} $master] && ![string match "*u_*" [$inst getName]]}]
}

proc logic_driver {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net $next
  }
  return "[$net getName] (deep)"
}

proc logic_loads {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [llength $seen] < 200} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $seen [[$out getNet] getName]] < 0} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

# Name the unit and bus of a pin or port
proc unit_of {pin} {
  if {[regexp {^port (\S+)} $pin -> port]} {
    regsub {\[\d+\]$} $port "" bus
    return "port $bus"
  }
  if {[regexp {^(u_[a-z]+)\.(u_[a-z0-9_]+\.u_macro)/([a-z]+[01])} $pin -> unit macro port]} {
    return "$unit.$macro/$port"
  }
  if {[regexp {^(u_[a-z]+)\.} $pin -> unit]} {
    return $unit
  }
  return "top"
}

proc bus_of {pin} {
  if {[regexp {^port (\S+)} $pin -> port]} {
    regsub {\[\d+\]$} $port "" bus
    return $bus
  }
  if {[regexp {/([a-z]+[01])\[?\d*\]?$} $pin -> port] && [string match "*u_macro*" $pin]} {
    return [regsub {/.*} $pin ""]/$port
  }
  set name [regsub {/[A-Z_0-9]+$} [string map {"\\" ""} $pin] ""]
  set name [regsub {\$_[A-Z0-9_]+_$} $name ""]
  set name [regsub -all {\[\d+\]} $name {[]}]
  return $name
}

# Supply of the horizontal and vertical layers in a gcell
proc layer_supply {box} {
  global block tech dbu
  lassign $box x0 y0 x1 y1
  set result {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set direction [$layer getDirection]
    if {$direction eq "HORIZONTAL"} {
      set origins [$grid getGridY]
      set low [expr {round($y0 * $dbu)}]
      set high [expr {round($y1 * $dbu)}]
    } else {
      set origins [$grid getGridX]
      set low [expr {round($x0 * $dbu)}]
      set high [expr {round($x1 * $dbu)}]
    }
    set tracks 0
    foreach track $origins {
      if {$track >= $low && $track < $high} {
        incr tracks
      }
    }

    # Count the length blocked by macros and by supply wires
    set blocked 0.0
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set bbox [$inst getBBox]
      set ox0 [expr {max($x0, [$bbox xMin] / double($dbu))}]
      set oy0 [expr {max($y0, [$bbox yMin] / double($dbu))}]
      set ox1 [expr {min($x1, [$bbox xMax] / double($dbu))}]
      set oy1 [expr {min($y1, [$bbox yMax] / double($dbu))}]
      if {$ox1 > $ox0 && $oy1 > $oy0} {
        set blocked [expr {$blocked + ($ox1 - $ox0) * ($oy1 - $oy0)}]
      }
    }
    set straps 0.0
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
            continue
          }
          set ox0 [expr {max($x0, [$wire xMin] / double($dbu))}]
          set oy0 [expr {max($y0, [$wire yMin] / double($dbu))}]
          set ox1 [expr {min($x1, [$wire xMax] / double($dbu))}]
          set oy1 [expr {min($y1, [$wire yMax] / double($dbu))}]
          if {$ox1 > $ox0 && $oy1 > $oy0} {
            set straps [expr {$straps + ($ox1 - $ox0) * ($oy1 - $oy0)}]
          }
        }
      }
    }
    lappend result [$layer getName] [list $direction $tracks [expr {$blocked / $area}] [expr {$straps / $area}]]
  }
  return $result
}

# Collect the vertical supply straps, whose via stacks down to the rails block
# the horizontal tracks across them
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getDirection] eq "VERTICAL" && [$wire getDY] > 20 * [$wire getDX]} {
        lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}] [[$wire getTechLayer] getName] [$net getName]]
      }
    }
  }
}

proc nearest_strap {box} {
  global straps
  lassign $box x0 y0 x1 y1
  set best ""
  set best_gap 1e9
  foreach strap $straps {
    lassign $strap sx0 sx1 sy0 sy1 layer net
    if {$sy1 < $y0 || $sy0 > $y1} {
      continue
    }
    set gap [expr {max(0.0, max($sx0 - $x1, $x0 - $sx1))}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best [format "%s %s strap at x %.2f to %.2f, %.2f um away" $net $layer $sx0 $sx1 $gap]
    }
  }
  return [expr {$best eq "" ? "no vertical strap" : $best}]
}

# Describe each gcell and count the nets by unit and bus
set out [open $out_file w]
set pair_count [dict create]
set bus_count [dict create]
set nets_seen [dict create]
foreach entry $entries {
  set box [dict get $entry box]
  puts $out "gcell [join $box { }] [dict get $entry direction]: capacity [dict get $entry capacity], usage [dict get $entry usage], over [dict get $entry over]"
  puts $out "  nearest [nearest_strap $box]"
  foreach {layer supply} [layer_supply $box] {
    lassign $supply direction tracks macro strap
    puts $out [format "  supply %-5s %-10s %3d tracks, %3.0f%% under macros, %3.0f%% under supply wires" $layer $direction $tracks [expr {100 * $macro}] [expr {100 * $strap}]]
  }
  foreach name [dict get $entry nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "congestion_nets: no net $name in the design"
    }
    set driver [logic_driver $net]
    set loads [logic_loads $net]
    set load_units [lsort -unique [lmap load $loads {unit_of $load}]]
    set pair "[unit_of $driver] -> [join $load_units {, }]"
    set bus "[bus_of $driver] -> [join [lsort -unique [lmap load $loads {bus_of $load}]] {, }]"
    puts $out "  net $name: $driver -> [llength $loads] loads ([join [lrange $loads 0 2] {, }][expr {[llength $loads] > 3 ? ", ..." : ""}])"
    if {![dict exists $nets_seen $name]} {
      dict set nets_seen $name 1
      dict incr pair_count $pair
      dict incr bus_count $bus
    }
  }
}

# Summarize over the distinct nets
puts $out "\nDistinct nets by driving unit and loading units"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pair_count] {
  puts $out [format "  %4d  %s" $count $pair]
}
puts $out "\nDistinct nets by driving and loading bus"
foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $bus_count] {
  puts $out [format "  %4d  %s" $count $bus]
}
close $out
puts "congestion_nets: [dict size $nets_seen] distinct nets, written to $out_file"
