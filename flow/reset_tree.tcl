# Core reset distribution

# Hold the core reset's buffer tree as placement built it
# Timing repair after the clock tree removes and rebuilds buffer trees. On
# the reset it made the tree two stages deeper and 2 ns slower than the one
# that placement was timed with, so placement's recovery slack read that much
# too well. The tree is held from here on, and every stage then times the
# tree that placement built. The AHB reset is left free, because hold repair
# pads its removal checks.
set block [ord::get_db_block]

# Count a cell with one input and one output as a repeater
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Find the root: the reset synchronizer's output, behind any repeaters
set root ""
foreach inst [$block getInsts] {
  if {![string match "u_reset_sync.second_stage*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set root [$iterm getNet]
    }
  }
}
if {$root eq ""} {
  error "reset tree: no output net of u_reset_sync.second_stage"
}

# Walk forward to the bypass multiplexer and through the repeaters below it
set queue [list $root]
set held {}
set mux ""
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $held [$net getName]]} {
    continue
  }
  dict set held [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set repeater [is_repeater $inst]
    if {!$repeater && !($mux eq "" && [regexp {__mux2} $master])} {
      continue
    }
    if {!$repeater} {
      set mux [$inst getName]
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
if {$mux eq ""} {
  error "reset tree: no bypass multiplexer behind u_reset_sync.second_stage"
}

# Count the reset pins reached, and hold the nets
set pins 0
dict for {name net} $held {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      incr pins
    }
  }
  $net setDoNotTouch 1
}
if {$pins < 1000} {
  error "reset tree: only $pins reset pins behind $mux"
}
puts "reset tree: held [dict size $held] nets from $mux to $pins reset pins"
