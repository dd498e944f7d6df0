# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Replace a cell, keeping its name and connections
proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Keep the reset type and the drive of every flop
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+_\d+)$} $name -> library enable flop]} {
    continue
  }
  set scan_name "${library}s${enable}$flop"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  replace_master $inst $scan_master
  dict incr swapped "$name $scan_name"
}

# Read the constraints again
# A replaced cell loses the exceptions that name it or its pins, and reading
# the step's constraints again restores them unchanged.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Report the swap
set total 0
foreach {pair count} $swapped {
  puts "scan swap: $count x [lindex $pair 0] -> [lindex $pair 1]"
  incr total $count
}
puts "scan swap: $total flops swapped, [llength $kept] kept"
if {[llength $kept] > 0} {
  error "scan swap: no scan flop for [join $kept {, }]"
}
