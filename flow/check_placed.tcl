# Check of the placed design

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set faults {}

# Load the placed design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/3_3_place_gp.odb

# Read the constraints afresh, as written
# A name that matches nothing shows as a warning in this step's log, which the
# Makefile reads after the step.
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Check the constraints
# Inputs that the design calls asynchronous are bounded by set_max_delay alone
# and have no input delay, so they are taken off that one warning.
check_setup -verbose > $reports/3_check_setup.rpt
set asynchronous [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
set report [open $reports/3_check_setup.rpt]
set warning ""
set items {}
foreach line [concat [split [read $report] "\n"] [list "Warning: end"]] {
    if {![string match "Warning:*" $line]} {
        if {[string trim $line] ne ""} {
            lappend items [string trim $line]
        }
        continue
    }
    if {[string match "*missing set_input_delay*" $warning]} {
        set timed {}
        foreach item $items {
            if {$item ni $asynchronous} {
                lappend timed $item
            }
        }
        if {![llength $timed]} {
            set warning ""
        }
        set items $timed
    }
    if {$warning ne ""} {
        lappend faults "constraints: [string range $warning 9 end] [join [lrange $items 0 9] { }]"
    }
    set warning $line
    set items {}
}
close $report

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}
set out [open $reports/3_check_macros.rpt w]
foreach instance $macros {
    set name [$instance getName]
    set box [$instance getBBox]
    set problems {}
    if {![$instance isFixed]} {
        lappend problems "not fixed ([$instance getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$instance getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    puts $out [format "%-40s %-6s %s" $name [$instance getOrient] [expr {[llength $problems] ? [join $problems ", "] : "legal"}]]
    foreach problem $problems {
        lappend faults "macro $name: $problem"
    }
}
close $out

# Check the supplies
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {![llength $supplies]} {
    lappend faults "supply: the design has no power or ground net"
}
set out [open $reports/3_check_supplies.rpt w]
set open_pins 0
foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
            puts $out "[$instance getName]/[$mterm getName] is not on a [string tolower [$mterm getSigType]] net"
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend faults "supply: $open_pins supply pins are unconnected"
}
foreach net $supplies {
    set name [$net getName]
    if {[catch {check_power_grid -net $name -floorplanning -error_file $reports/3_check_grid_$name.rpt} message]} {
        lappend faults "supply: the grid of $name is not in one piece: $message"
    }
    puts $out "$name: [llength [$net getITerms]] pins, grid checked"
}
close $out

# Record the timing, with the estimated wires of placement
report_worst_slack -max -digits 3 > $reports/3_check_timing.rpt
report_tns -digits 3 >> $reports/3_check_timing.rpt
report_worst_slack -min -digits 3 >> $reports/3_check_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/3_check_timing.rpt

# Write the placed design for the checks that follow
write_def $results/3_place_gp.def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $results/3_place_gp.v

# Report
set out [open $reports/3_check.rpt w]
puts $out "[llength $macros] macros, [llength $supplies] supply nets"
foreach fault $faults {
    puts $out $fault
}
close $out
if {[llength $faults]} {
    puts "check_placed: [llength $faults] faults"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "check_placed: constraint gaps, macros and supplies pass"
