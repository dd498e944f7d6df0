# Wire lengths, estimates and worst paths for the RC fit

set step $::env(RC_STEP)
set results $::env(RESULTS_DIR)
set work $::env(RC_WORK)
file mkdir $work

# Load the global routes or the final layout at the slow corner
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
switch $step {
  estimate {
    read_db $results/5_1_grt.odb
    read_sdc $results/5_1_grt.sdc
  }
  routed {
    read_db $results/6_final.odb
    read_sdc $results/6_final.sdc
  }
  default {
    error "rc_fit: step '$step' is neither estimate nor routed"
  }
}

# List the signal and clock nets
set nets {}
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  lappend nets [$net getName]
  if {$type eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
puts "rc_fit: [llength $nets] nets, [llength $clock_nets] of them in clock trees"

# Tell whether a path starts or ends at an SRAM, whose view is typical only
proc at_memory {path} {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && ([get_property $cell is_memory] || [get_property $cell is_macro])} {
      return 1
    }
  }
  return 0
}

# Read the mode's constraints over the stage's own, as endpoint_slack.tcl does
proc read_mode {annotate} {
  if {![info exists ::env(RC_SDC)] || $::env(RC_SDC) eq ""} {
    return
  }
  set ::clock_tree_built 1
  source $::env(RC_SDC)
  uplevel 1 $annotate
}

if {$step eq "estimate"} {
  # Write the clock nets
  set channel [open $work/clock_nets.txt w]
  puts $channel [join $clock_nets "\n"]
  close $channel

  # Write both estimates
  puts "rc_fit: wire values from $::env(LAYER_RC)"
  source $::env(LAYER_RC)
  estimate_parasitics -placement -spef_file $work/placement.spef
  estimate_parasitics -global_routing -spef_file $work/global_route.spef

  # Estimate again with each value doubled in turn
  # What each layer and the signal wire add to a net is the difference.
  lassign $::env(RC_WIRES) resistance capacitance
  set_wire_rc -signal -resistance [expr {2 * $resistance}] -capacitance [expr {2 * $capacitance}]
  estimate_parasitics -placement -spef_file $work/placement_doubled.spef
  foreach {layer resistance capacitance} $::env(RC_LAYERS) {
    source $::env(LAYER_RC)
    set_layer_rc -layer $layer -resistance [expr {2 * $resistance}] -capacitance [expr {2 * $capacitance}]
    estimate_parasitics -global_routing -spef_file $work/global_route_$layer.spef
  }
  source $::env(LAYER_RC)
  estimate_parasitics -global_routing
  read_mode {estimate_parasitics -global_routing}
  report_worst_slack -max -digits 3

  # Write the worst setup path to each of the worst endpoints
  # Recovery checks, which the timer groups apart, are left out.
  set count $::env(RC_PATHS)
  set recovery {}
  if {[catch {find_timing_paths -path_delay max -path_group asynchronous -group_path_count 100000000 -endpoint_path_count 1} paths]} {
    set paths {}
  }
  foreach path $paths {
    dict set recovery [get_full_name [get_property $path endpoint]] 1
  }
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    if {![dict exists $recovery [get_full_name [get_property $path endpoint]]]} {
      lappend ends [list [get_property $path slack] $path]
    }
  }
  set channel [open $work/global_route_paths.txt w]
  foreach item [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
    set path [lindex $item 1]
    set points [get_property $path points]
    set pins [lmap point $points {get_full_name [get_property $point pin]}]
    set start [get_property [lindex $points 0] arrival]
    puts $channel [join [concat [at_memory $path] [get_property $path slack] [get_property $path arrival] $start $pins] "\t"]
  }
  close $channel
  puts "rc_fit: [llength $ends] setup paths found, [expr {min($count, [llength $ends])}] written"
} else {
  # Write the routed lengths by layer
  report_wire_length -net $nets -detailed_route -verbose -file $work/route_length.txt

  # Time the same paths on the extracted parasitics
  read_spef $results/6_final.spef
  read_mode {read_spef $results/6_final.spef}
  set input [open $work/global_route_paths.txt]
  set channel [open $work/extracted_paths.txt w]
  set missing 0
  foreach line [split [string trimright [read $input] "\n"] "\n"] {
    set pins [lrange [split $line "\t"] 4 end]
    set options [list -to [lindex $pins end]]
    foreach pin [lrange $pins 0 end-1] {
      lappend options -through $pin
    }
    set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
    if {$path eq ""} {
      incr missing
      puts $channel [join [concat - - - - $pins] "\t"]
      continue
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    puts $channel [join [concat [at_memory $path] [get_property $path slack] [get_property $path arrival] $start $pins] "\t"]
  }
  close $input
  close $channel
  puts "rc_fit: extracted paths written, $missing not found"
}
