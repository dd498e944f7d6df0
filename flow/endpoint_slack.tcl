# Setup slack by endpoint

set stage $::env(ENDPOINT_STAGE)
set results $::env(RESULTS_DIR)
set databases {place 3_place cts 4_cts grt 5_1_grt final 6_final}
if {![dict exists $databases $stage]} {
  error "endpoint_slack: stage '$stage' is none of [dict keys $databases]"
}
set name [dict get $databases $stage]
puts "endpoint_slack: $stage from $results/$name.odb"

# Load the stage at the slow corner
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $results/$name.odb
read_sdc $results/$name.sdc

# Set the parasitics as the flow does after this stage
proc annotate {stage results name} {
  if {$stage eq "final"} {
    if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
      read_spef $::env(ENDPOINT_SPEF)
    } else {
      read_spef $results/6_final.spef
    }
    return
  }
  source $::env(LAYER_RC)
  if {$stage ne "grt"} {
    estimate_parasitics -placement
  } elseif {[catch {estimate_parasitics -global_routing} message]} {
    # The database keeps the routes of the hook's last incremental pass, and
    # route.guide predates that pass, so the guides serve only as a fallback.
    puts "endpoint_slack: $name.odb holds no global routes ($message); reading route.guide"
    read_guides $results/route.guide
    estimate_parasitics -global_routing
  }
}
if {$stage ne "final"} {
  puts "endpoint_slack: wire values from $::env(LAYER_RC)"
}
annotate $stage $results $name

# Read the mode's constraints over the stage's own
# The port delays count from the layout's mean clock arrival, so the
# constraints are read on annotated wires, and the wires are annotated again
# because a port load set later is otherwise timed wrongly.
set mode_sdc [expr {[info exists ::env(ENDPOINT_SDC)] ? $::env(ENDPOINT_SDC) : ""}]
if {$mode_sdc ne ""} {
  puts "endpoint_slack: constraints of $mode_sdc"
  set ::clock_tree_built [expr {$stage ne "place"}]
  source $mode_sdc
  annotate $stage $results $name
}
report_parasitic_annotation
report_worst_slack -max -digits 3

# Find the recovery checks, which the timer groups apart
set recovery {}
if {[catch {find_timing_paths -path_delay max -path_group asynchronous -group_path_count 100000000 -endpoint_path_count 1} paths]} {
  set paths {}
}
foreach path $paths {
  dict set recovery [get_full_name [get_property $path endpoint]] 1
}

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

# Keep the worst late path to each endpoint over all path groups
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
    continue
  }
  set clock [get_property $path endpoint_clock]
  if {$clock ne ""} {
    set clock [get_name $clock]
  }
  set check [expr {[dict exists $recovery $endpoint] ? "recovery" : "setup"}]
  dict set worst $endpoint [list $slack [get_property $path arrival] [get_property $path required] $clock $check [at_memory $path]]
}
if {![dict size $worst]} {
  error "endpoint_slack: no constrained endpoint in $name.odb"
}

# Quote a name that holds a comma or a quote
proc csv_field {text} {
  if {[string first , $text] < 0 && [string first \" $text] < 0} {
    return $text
  }
  return "\"[string map {\" \"\"} $text]\""
}

# Write the endpoints, worst first
set rows {}
dict for {endpoint values} $worst {
  lappend rows [concat [list $endpoint] $values]
}
set rows [lsort -real -index 1 $rows]
set output $::env(ENDPOINT_CSV)
file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel "endpoint,slack_ns,arrival_ns,required_ns,clock,check,memory"
foreach row $rows {
  lassign $row endpoint slack arrival required clock check memory
  puts $channel [join [list [csv_field $endpoint] [format %.4f $slack] [format %.4f $arrival] [format %.4f $required] $clock $check $memory] ,]
}
close $channel
file rename -force $output.new $output
puts "endpoint_slack: [llength $rows] endpoints, [dict size $recovery] of them recovery checks, worst [format %.3f [lindex $rows 0 1]] ns, in $output"
