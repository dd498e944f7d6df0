# Electromigration currents

# Check the inputs
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS EM_DEF EM_LIBS EM_SDC EM_SPEF EM_ACTIVITY EM_RESISTANCE EM_SUPPLY EM_SRAM_MW EM_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "em: FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(EM_DEF) $::env(EM_LIBS) \
        $::env(EM_SDC) $::env(EM_SPEF) $::env(EM_ACTIVITY) $::env(EM_RESISTANCE)] {
    if {![file isfile $path]} {
        puts "em: FAIL: missing $path"
        exit 1
    }
}
set supply $::env(EM_SUPPLY)
file mkdir $::env(EM_DIR)

# Read the routed layout
puts "em: reading [file tail $::env(EM_DEF)]"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(EM_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the cells, parasitics and constraints
puts "em: cells from [lmap library $::env(EM_LIBS) {file tail $library}]"
foreach library $::env(EM_LIBS) {
    read_liberty $library
}
read_spef $::env(EM_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(EM_SDC)

# Annotate the workload's activity
# Every signal pin must take its activity from the workload, because a pin
# left at the default activity would change the currents without notice.
# Clock pins take theirs from the constraints, and pins that never toggle in
# the workload show no source.
# The activity file keeps its table in the namespace ::so.
namespace eval ::so {}
source $::env(EM_ACTIVITY)

# Report pins that the power engine leaves without activity
# The engine ignores the activity given to cells fed by an SRAM read port,
# directly or through buffers and inverters, because the SRAMs' views clock
# their outputs on the falling edge. Those cells count leakage only, and the
# SRAMs' own read data pins do not matter, because their power is set below.
# Any other pin without activity stops the run.
set visited {}
proc fed_by_sram {inst} {
    global visited
    if {[dict exists $visited $inst]} {
        return [dict get $visited $inst]
    }
    dict set visited $inst 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            set pin [get_pins -quiet [string map {\\ {}} [$driver getName]]/[[$other getMTerm] getName]]
            if {[[$driver getMaster] isBlock]
                || ($pin ne "" && [lindex [get_property $pin activity] 2] eq "unknown" && [fed_by_sram $driver])} {
                dict set visited $inst 1
                return 1
            }
        }
    }
    return 0
}
set pins 0
set unannotated 0
set sram_fed {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user clock}} {
        continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)] && [lindex $::so::activity($name) 0] == 0} {
        continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        continue
    }
    if {$inst ne "NULL" && [fed_by_sram $inst]} {
        dict set sram_fed [$inst getName] 1
        continue
    }
    incr unannotated
    if {$unannotated <= 10} {
        puts "em: no workload activity at [get_full_name $pin]"
    }
}
puts "em: $pins signal pins, [dict size $sram_fed] cells fed by SRAM read ports count leakage only"
if {$unannotated > 0} {
    puts "em: FAIL: $unannotated more pins have no activity from [file tail $::env(EM_ACTIVITY)]"
    exit 1
}
report_power

# Write each signal net's charge and toggle rate
# The report bounds each net's RMS current from these, so the driver pin's
# fastest transition and the whole net's capacitance are taken.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set table [open $::env(EM_DIR)/signals.tsv w]
puts $table "net\tdriver\tcapacitance_ff\tslew_ns\ttransitions_per_s"
set input_ports {}
foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getNet] ne "NULL"} {
        dict set input_ports [[$port getNet] getName] [get_ports [$port getName]]
    }
}
set count 0
set supplies [lmap net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    $net getName
}]
foreach net [get_nets *] {
    if {[get_full_name $net] in $supplies} {
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[dict exists $input_ports [get_full_name $net]]} {
        lappend drivers [dict get $input_ports [get_full_name $net]]
    }
    if {[llength $drivers] != 1} {
        puts $table [join [list [get_full_name $net] none 0 0 0] \t]
        continue
    }
    set driver [lindex $drivers 0]
    set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    set slew [get_property $driver slew_min]
    set rate [lindex [get_property $driver activity] 0]
    puts $table [join [list [get_full_name $net] [get_full_name $driver] [format %.3f $capacitance] $slew $rate] \t]
    incr count
}
close $table
puts "em: $count signal nets with one driver written"

# Set the kit's sheet and cut resistances
# The technology LEF gives no resistance for the cut layers, and the solver
# would then join the layers without resistance.
set kit_names {li1 rl1 mcon rcl1 met1 rm1 via rcvia met2 rm2 via2 rcvia2 met3 rm3 via3 rcvia3 met4 rm4 via4 rcvia4 met5 rm5}
set kit_values {}
set deck [open $::env(EM_RESISTANCE)]
foreach line [split [read $deck] \n] {
    if {[regexp {^\+\s*(\w+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> name value]} {
        dict set kit_values $name $value
    }
}
close $deck
foreach {layer name} $kit_names {
    if {![dict exists $kit_values $name]} {
        puts "em: FAIL: [file tail $::env(EM_RESISTANCE)] gives no $name for $layer"
        exit 1
    }
    [$tech findLayer $layer] setResistance [dict get $kit_values $name]
}
puts "em: kit resistances [lmap {layer name} $kit_names {list $layer [dict get $kit_values $name]}]"

# Take each SRAM at its workload power and the specification's 4 mW more
# The SRAMs have a typical 1.8 V view only, so their power is scaled to the
# supply as dynamic power is, by the square of the voltage. The solver adds
# the power given here to what the views give, so only the difference is
# given. The report checks the total current against total_power_w.
set sram_scale [expr {($supply / 1.8) ** 2}]
set total_power [lindex [sta::design_power [sta::cmd_scene]] 3]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    set watts [expr {($own + $::env(EM_SRAM_MW) * 1e-3) * $sram_scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts - $own}]
    set total_power [expr {$total_power + $watts - $own}]
    puts [format "em: %s at %.3f mW" [$inst getName] [expr {$watts * 1e3}]]
}
puts [format "em: total power %.2f mW" [expr {$total_power * 1e3}]]

# Solve each supply with its met5 straps held at the supply
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
    puts "em: solving $net_name, straps held at the supply"
    analyze_power_grid -net $net_name -enable_em -em_outfile $::env(EM_DIR)/$net_name.straps.current.csv
}

# Keep the pin shapes that held the supply, for the report's check of the
# current that enters the grid from them
set feeds_held {}
foreach net_name {VDD VSS} {
    foreach port [[$block findNet $net_name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend feeds_held $net_name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Solve again with the straps fed at their two ends
set feeds_ends {}
# The chip can reach the straps only at the block's west and east edges,
# because the abstract blocks met5 everywhere else. This feed is the one that
# loads the straps themselves, which carry no current when they are held at
# the supply.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set feeds 0
    foreach port [$net getBTerms] {
        set shapes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set ends [list [list $x0 $y0 [expr {$x0 + $width}] $y1] [list [expr {$x1 - $width}] $y0 $x1 $y1]]
            } else {
                set ends [list [list $x0 $y0 $x1 [expr {$y0 + $width}]] [list $x0 [expr {$y1 - $width}] $x1 $y1]]
            }
            foreach end $ends {
                odb::dbBox_create $pin $layer {*}$end
                dict lappend feeds_ends $net_name [list [$layer getName] {*}$end]
            }
            incr feeds 2
        }
        $pin setPlacementStatus FIRM
    }
    if {$feeds == 0} {
        puts "em: FAIL: $net_name has no pin shapes to feed it"
        exit 1
    }
    puts "em: solving $net_name, fed at $feeds strap ends"
    analyze_power_grid -net $net_name -enable_em -em_outfile $::env(EM_DIR)/$net_name.ends.current.csv
}

# Write the shapes of each supply
# Each line gives a wire of the grid, a via with its number of cuts, an SRAM
# supply pin shape, an SRAM outline, or a pin shape that held the supply in
# the first solve (feed) or in the second (end), in um. The report finds each
# resistor's width or cuts from them.
proc microns {values} {
    global dbu
    lmap value $values {format %.4f [expr {double($value) / $dbu}]}
}
set table [open $::env(EM_DIR)/shapes.tsv w]
puts $table "net\tkind\tobject\tx0\ty0\tx1\ty1\tcuts"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set corners [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            if {![$box isVia]} {
                puts $table [join [list $net_name wire [[$box getTechLayer] getName] {*}$corners 0] \t]
                incr count
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set layers {}
            set cuts 0
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                }
            }
            set layers [lsort -command {apply {{a b} {expr {[$a getNumber] - [$b getNumber]}}}} $layers]
            puts $table [join [list $net_name via [join [lmap layer $layers {$layer getName}] ,] {*}$corners $cuts] \t]
            incr count
        }
    }

    # Add the pin shapes that held the supply
    if {![dict exists $feeds_held $net_name]} {
        puts "em: FAIL: $net_name had no pin shapes to hold it"
        exit 1
    }
    foreach shape [dict get $feeds_held $net_name] {
        lassign $shape layer x0 y0 x1 y1
        puts $table [join [list $net_name feed $layer {*}[microns [list $x0 $y0 $x1 $y1]] 0] \t]
        incr count
    }
    foreach shape [dict get $feeds_ends $net_name] {
        lassign $shape layer x0 y0 x1 y1
        puts $table [join [list $net_name end $layer {*}[microns [list $x0 $y0 $x1 $y1]] 0] \t]
        incr count
    }

    # Add the SRAMs' supply pins, which the solver takes as wires too
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            puts "em: FAIL: [$inst getName] has orientation $orient"
            exit 1
        }
        puts $table [join [list $net_name sram [$inst getName] {*}[microns [list $x $y [expr {$x + $width}] [expr {$y + $height}]]] 0] \t]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach box [$pin getGeometry] {
                    set x0 [$box xMin]
                    set x1 [$box xMax]
                    set y0 [$box yMin]
                    set y1 [$box yMax]
                    if {$orient in {MY R180}} {
                        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                    }
                    set corners [microns [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]
                    puts $table [join [list $net_name pin [[$box getTechLayer] getName] {*}$corners 0] \t]
                    incr count
                }
            }
        }
    }
    puts "em: $net_name has $count shapes"
}
close $table

# Write the conditions of the run
set table [open $::env(EM_DIR)/conditions.tsv w]
puts $table "supply_v\t$supply"
puts $table "period_ns\t$period"
puts $table "cell_libraries\t[lmap library $::env(EM_LIBS) {file tail $library}]"
puts $table "sram_added_mw\t$::env(EM_SRAM_MW)"
puts $table "sram_fed_cells\t[dict size $sram_fed]"
puts $table "total_power_w\t$total_power"
close $table
puts "em: done"
