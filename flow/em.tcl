# Supply grid currents for electromigration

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
# their outputs on the falling edge. Those cells count leakage only. Any other
# pin without activity stops the run.
proc fed_by_sram {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            if {[[$driver getMaster] isBlock]} {
                return 1
            }
            set pin [get_pins -quiet [string map {\\ {}} [$driver getName]]/[[$other getMTerm] getName]]
            if {$pin ne "" && [lindex [get_property $pin activity] 2] eq "unknown" && [fed_by_sram $driver]} {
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
    puts "em: $layer [dict get $kit_values $name] ohm"
}

# Take each SRAM at its workload power and the specification's 4 mW more
# The SRAMs have a typical 1.8 V view only, so their power is scaled to the
# supply as dynamic power is, by the square of the voltage.
set sram_scale [expr {($supply / 1.8) ** 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [string map {\\ {}} [$inst getName]]]
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set watts [expr {($watts + $::env(EM_SRAM_MW) * 1e-3) * $sram_scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    puts [format "em: %s %s at %.3f mW" [$inst getName] [[$inst getMaster] getName] [expr {$watts * 1e3}]]
}

# Feed each supply at the two ends of its met5 straps
# The chip reaches the straps at the block's west and east edges only,
# because the block's abstract blocks met5 everywhere else. Straps held at
# the supply over their whole length would carry no current at all.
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
                odb::dbBox_create $pin $layer $x0 $y0 [expr {$x0 + $width}] $y1
                odb::dbBox_create $pin $layer [expr {$x1 - $width}] $y0 $x1 $y1
            } else {
                odb::dbBox_create $pin $layer $x0 $y0 $x1 [expr {$y0 + $width}]
                odb::dbBox_create $pin $layer $x0 [expr {$y1 - $width}] $x1 $y1
            }
            incr feeds 2
        }
        $pin setPlacementStatus FIRM
    }
    puts "em: $net_name fed at $feeds strap ends"
    if {$feeds == 0} {
        puts "em: FAIL: $net_name has no pin shapes to feed it"
        exit 1
    }
}

# Solve each supply
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
    puts "em: solving $net_name"
    analyze_power_grid -net $net_name -enable_em \
        -em_outfile $::env(EM_DIR)/$net_name.current.csv \
        -voltage_file $::env(EM_DIR)/$net_name.voltage.csv
}

# Write the shapes of each supply
# Each line is a wire (layer and box) or a via (its three layers, box and
# number of cuts), in um, for the report to find each resistor's width.
proc layer_of {box} {
    [$box getTechLayer] getName
}
set table [open $::env(EM_DIR)/shapes.tsv w]
puts $table "net\tkind\tlayers\tx0\ty0\tx1\ty1\tcuts"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.4f [expr {double($value) / $dbu}]
            }]
            if {![$box isVia]} {
                puts $table [join [list $net_name wire [layer_of $box] {*}$corners 0] \t]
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
                set layer [layer_of $part]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
                if {[[$part getTechLayer] getType] eq "CUT"} {
                    incr cuts
                }
            }
            set layers [lsort -command {apply {{a b} {
                expr {[[[ord::get_db_tech] findLayer $a] getNumber] - [[[ord::get_db_tech] findLayer $b] getNumber]}
            }}} $layers]
            puts $table [join [list $net_name via [join $layers ,] {*}$corners $cuts] \t]
            incr count
        }
    }
    puts "em: $net_name has $count wire and via shapes"
}
close $table
puts "em: done"
