# ECO 1 on the final layout of release 1.0

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set report [open $reports/eco_changes.txt w]

proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
  flush $report
}

proc fail {text} {
  puts "eco: FAIL: $text"
  exit 1
}

# Load the final layout of release 1.0
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Bar the cells that repair may not use, the tree's cells among them
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(CLOCK_TREE_CELLS)]

# Time the start on extracted wires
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
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "eco: $stage: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}
extract_and_report start

# Find a register by its name in the RTL
# Register instances carry their name and a suffix for their kind.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  set end [string first {$_} $name]
  if {$end > 0} {
    dict lappend registers [string range $name 0 [expr {$end - 1}]] $inst
  }
}

proc register_instance {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    fail "register $name matches [expr {[dict exists $registers $name] ? [llength [dict get $registers $name]] : 0}] instances"
  }
  return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Keep track of what the edits touch
set touched_nets [dict create]
set moved_cells {}
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# Take out the metal fill, which is laid again once the wires are in
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
note "[llength $fills] fill shapes taken out"
unset fills

# Open an edit session of the global router
source $::env(LAYOUT_DIR)/route.tcl
global_route -start_incremental

# Swap the registers whose reset value changed to set-type flops
# The patched design's netlist gives the registers that now reset to 1. In the
# layout each is a scan flop with an active-low reset, so it becomes the scan
# flop of the same drive with an active-low set, on the same nets. The core
# reset tree is held dont-touch, so its net is released for the swap alone.
set handle [open $::env(ECO_NETLIST)]
set netlist [read $handle]
close $handle
set set_registers {}
foreach {line name} [regexp -all -line -inline {^\s*sky130_fd_sc_hd__\S*dfs\S*\s+\\(\S+)\$_\S+\s} $netlist] {
  lappend set_registers $name
}
set swapped 0
foreach name $set_registers {
  set inst [register_instance $name]
  set old_master [[$inst getMaster] getName]
  if {[string match *sdfstp* $old_master]} {
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__sdfrtp_(\d+)$} $old_master -> drive]} {
    fail "$name is a $old_master, not a scan flop with a reset"
  }
  set new_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfstp_$drive]
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  set held_nets {}
  foreach pin {D Q SCD SCE CLK RESET_B} {
    set net [pin_net $inst $pin]
    dict set nets $pin $net
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $inst_name]
  foreach pin {D Q SCD SCE CLK} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
    touch [dict get $nets $pin]
  }
  [$inst findITerm SET_B] connect [dict get $nets RESET_B]
  touch [dict get $nets RESET_B]
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend moved_cells $inst
  incr swapped
  note "swapped $inst_name: $old_master to [$new_master getName]"
}
if {$swapped == 0} {
  fail "no register of $::env(ECO_NETLIST) changed its reset value"
}

# Add the revision to the read of INFO
# INFO is address 0, and its bit 20 is the only revision bit that reads 1. The
# read register of that bit loads its word when access is high and
# access_write low, so it also loads 1 when the address is 0:
# D = D_old | (access & !access_write & access_address == 0). Gates with OR
# inputs build the inverse of that condition, since a NOR4 output is too slow
# for the slew limit.
set read_register [register_instance {u_regs.read_fixed[20]}]
set old_data [pin_net $read_register D]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [pin_net [register_instance "u_regs.access_address\[$bit\]"] Q]
}
set access [pin_net [register_instance u_regs.access] Q]
set access_write [pin_net [register_instance u_regs.access_write] Q]

# Place each gate at the middle of its input drivers, so that the access
# registers' nets, which also carry the register block's decode, get only a
# short stub; the last gate stands at the read register.
proc driver_middle {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc add_gate {master name inputs output location} {
  global block moved_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [odb::dbNet_create $block $output]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  touch $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend moved_cells $inst
  note "added $name ($master)"
  return $net
}

set inputs [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]
set low_set [add_gate or4_1 eco1_revision_low $inputs eco1_address_low_set [driver_middle [lrange $address 0 3]]]
set inputs [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7]]
set middle_set [add_gate or4_1 eco1_revision_middle $inputs eco1_address_middle_set [driver_middle [lrange $address 4 7]]]
set inputs [list A [lindex $address 8] B [lindex $address 9] C $access_write]
set high_set [add_gate or3_1 eco1_revision_high $inputs eco1_read_high_set [driver_middle [list [lindex $address 8] [lindex $address 9] $access_write]]]
set inputs [list A $low_set B $middle_set C $high_set D_N $access]
set not_info_read [add_gate or4b_2 eco1_revision_select $inputs eco1_not_info_read [driver_middle [list $low_set $middle_set $high_set $access]]]
set new_data [add_gate nand2b_1 eco1_revision_read [list A_N $old_data B $not_info_read] eco1_read_fixed_20 [$read_register getLocation]]
[$read_register findITerm D] disconnect
[$read_register findITerm D] connect $new_data
note "connected [$read_register getName]/D to [$new_data getName], from [$old_data getName]"

# Add hold delay to the input ports short of margin at the fast corner
# The port delays count from the port registers' mean clock arrival, while the
# block's models count from the ends of the clock tree. An input whose hold
# slack is under the margin is short from the early end of the tree, so its
# register's data pin gets a delay cell.
set port_margin $::env(ECO_PORT_HOLD_MARGIN)
set delay_cell $::env(ECO_PORT_DELAY_CELL)
unset_dont_use $delay_cell
set delayed 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact {clk hclk} $name] >= 0} {
    continue
  }
  foreach path [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack >= $port_margin} {
      continue
    }
    set endpoint [get_property $path endpoint]
    set pin_name [get_full_name $endpoint]
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $endpoint -buffer_name eco1_hold_$delayed -net_name eco1_hold_$delayed]
    lappend moved_cells [sta::sta_to_db_inst $buffer]
    incr delayed
    note "delayed $name to $pin_name: hold slack [format %.3f $slack] ns at the fast corner, under $port_margin"
  }
}
set_dont_use $delay_cell
note "$delayed port paths delayed"

# Place the new and changed cells beside their old places
# Fillers give way, and every other cell is held where it stands.
remove_fillers
source $::env(LAYOUT_DIR)/detail_place_padding.tcl
set held {}
set moved_names [lmap inst $moved_cells {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
  lassign [$inst getLocation] x y
  note "placed [$inst getName] at [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
}

# Route the touched nets again
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[dict size $touched_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# Check antennas on the new wires, and repair any
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
    fail "antenna violations remain after repair"
  }
}

# Repair timing that the edit broke
# The edit stands beside its loads and should cost no slack, so this acts only
# where an end now misses: cells that the repair adds or resizes are placed
# with the others held, and their nets are routed again.
extract_and_report routed
set setup_margin $::env(ECO_SETUP_MARGIN)
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  unset_dont_use $::env(HOLD_FIX_CELLS)
  repair_timing -setup_margin $setup_margin -hold_margin 0 -skip_cell_moves
  set_dont_use $::env(HOLD_FIX_CELLS)
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
      note "repair: [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set repaired_nets [dict create]
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set repaired_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $repaired_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "repair: [llength $repaired] cells, [dict size $repaired_nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
    fail "antenna violations after the timing repair"
  }
} else {
  note "timing met after the edit; no repair"
}

# Fill the rows and the metal layers, and connect the supplies
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect

# Time the result on extracted wires
extract_and_report final

# Write the layout
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
close $report
