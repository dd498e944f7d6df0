# ECO 2 timing on the extracted wires of release 2.0

foreach name {ESTIMATE_LIBS ESTIMATE_NETLIST ESTIMATE_SPEF ESTIMATE_SDC ESTIMATE_DIR ESTIMATE_PINS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco_estimate: FAIL: $name is not set"
    exit 1
  }
}
set dir $::env(ESTIMATE_DIR)
set edited [file exists $dir/touched_nets.txt]

# Drop the touched nets from the extracted parasitics
# Their wires change, so they take the estimate of touched_loads.tcl.
set spef $::env(ESTIMATE_SPEF)
if {$edited} {
  set touched {}
  set handle [open $dir/touched_nets.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    dict set touched [lindex $line 0] 1
  }
  close $handle
  set input [open $spef]
  set spef $dir/kept.spef
  set output [open $spef w]
  set names [dict create]
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names "*$index" [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
      set skip [dict exists $touched $name]
      incr dropped $skip
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output
  puts "eco_estimate: [dict size $touched] touched nets, $dropped of them dropped from the parasitics"
}

# Read the design at the slow corner
foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_verilog $::env(ESTIMATE_NETLIST)
link_design cqm
read_spef $spef
set ::clock_tree_built 1
source $::env(ESTIMATE_SDC)
if {$edited} {
  source $dir/touched_loads.tcl
}

# Report the changed paths
puts [format "eco_estimate: setup at ss %+.3f ns, total %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
foreach pin $::env(ESTIMATE_PINS) {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    puts [format "eco_estimate: %-34s not in this netlist" $pin]
    continue
  }
  set path [lindex [find_timing_paths -through $object -path_delay max] 0]
  set slew [get_property $object slew_max]
  if {$path eq ""} {
    puts [format "eco_estimate: %-34s no timed path  slew %.3f ns" $pin $slew]
    continue
  }
  puts [format "eco_estimate: %-34s slack %+.3f ns  slew %.3f ns  end %s" $pin [get_property $path slack] $slew \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 5 -format end -digits 3
foreach pin $::env(ESTIMATE_PINS) {
  if {[get_pins -quiet $pin] ne "" && [find_timing_paths -through [get_pins $pin] -path_delay max] ne ""} {
    report_checks -through [get_pins $pin] -path_delay max -fields {slew cap fanout} -digits 3
  }
}
report_check_types -max_slew -max_capacitance -violators
