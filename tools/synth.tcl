# Synthesis with gatesyn

set top cqm
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Keep the units apart, so that cells can be counted by unit
set units {cqm_ingress cqm_enqueue cqm_freelist cqm_dequeue cqm_regs}

# Read the slow corner, then the SRAM views
# The first library sets the units, so the SRAMs' typical view comes last.
read_liberty $platform/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach library [lsort [glob $platform/macros/*.lib]] {
    read_liberty $library
}

# Read the layout views for wire estimates and sizes
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $platform/macros/*.lef]] {
    read_lef $lef
}

# Bar the cells that synthesis may not use
set list [open $platform/cells/dont_use_synth.txt]
set_dont_use [split [string trim [read $list]] "\n"]
close $list

# Set the rules
# Registers stay as written and store the RTL's polarity, so that register
# names pair in the equivalence check and in sign-off's comparison with the RTL.
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}
set_keep_hierarchy $units

# Read the RTL and the constraints
read_rtl -top $top {*}$argv
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep room for what layout loses
# gatesyn keeps no margin of its own, so its late derate is 5% over the
# layout's. Without it, paths that looked met at the ideal clock were built as
# ripple chains of full adders.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Keep the clock gates of the wrapper, also those that are always enabled
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {![dict exists $registers [get_full_name $cell]]
        && [string match sky130_fd_sc_hd__*lclkp_* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Synthesize
# High effort also builds at medium effort and keeps the better netlist.
synthesize -effort high -stages $results/synth_stages

# Write the netlist, flat with the units' names in front
write_netlist -flat -paths $results/synth.v

# Write the reports
report_results > $reports/synth_results.txt
report_checks -path_count 20 -digits 3 > $reports/synth_checks.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cell_usage.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/synth_limits.txt

# Count the cells by unit, buffers and ties aside
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set counts [dict create $top {0 0 0 0 0.0}]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set library_cell [get_property $cell liberty_cell]
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit $top
    }
    if {![dict exists $counts $unit]} {
        dict set counts $unit {0 0 0 0 0.0}
    }
    lassign [dict get $counts $unit] logic flops buffers ties area
    if {[string match *__conb_* $master]} {
        incr ties
    } elseif {$library_cell ne "" && [get_property $library_cell is_buffer]} {
        incr buffers
    } else {
        incr logic
        if {[dict exists $registers $name]} {
            incr flops
        }
    }
    if {$library_cell ne ""} {
        set area [expr {$area + [get_property $library_cell area]}]
    }
    dict set counts $unit [list $logic $flops $buffers $ties $area]
}
set out [open $reports/synth_cells_by_unit.txt w]
set line "%-12s %8s %10s %8s %6s %12s"
puts $out [format $line instance cells registers buffers ties area_um2]
set total {0 0 0 0 0.0}
foreach unit [lsort [dict keys $counts]] {
    set row [dict get $counts $unit]
    puts $out [format $line $unit {*}[lrange $row 0 3] [format %.1f [lindex $row 4]]]
    set total [lmap sum $total value $row {expr {$sum + $value}}]
}
puts $out [format $line total {*}[lrange $total 0 3] [format %.1f [lindex $total 4]]]
close $out
puts "synth: [lindex $total 0] cells, buffers and ties aside; by unit in $reports/synth_cells_by_unit.txt"
