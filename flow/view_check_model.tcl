# Abstract and timing model read back

set faults {}

proc check {name passed detail} {
    global faults
    puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend faults $name
    }
}

proc sample {names} {
    set shown [lrange $names 0 7]
    if {[llength $names] > 8} {
        lappend shown "and [expr {[llength $names] - 8}] more"
    }
    return [join $shown " "]
}

# Check the inputs
foreach name {CHECK_TECH_LEF CHECK_LEF CHECK_LIB CHECK_TOP_NETLIST CHECK_PORTS CHECK_SDC CHECK_BLOCK CHECK_TOP CHECK_INSTANCE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "view_check_model: FAIL: $name is not set"
        exit 1
    }
}
foreach path [list $::env(CHECK_TECH_LEF) $::env(CHECK_LEF) $::env(CHECK_LIB) $::env(CHECK_TOP_NETLIST) $::env(CHECK_PORTS) $::env(CHECK_SDC)] {
    if {![file isfile $path]} {
        puts "view_check_model: FAIL: missing $path"
        exit 1
    }
}
set block $::env(CHECK_BLOCK)
set instance $::env(CHECK_INSTANCE)

# Read the expected ports
set directions {}
set unconnected {}
set handle [open $::env(CHECK_PORTS)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] < 2} {
        continue
    }
    dict set directions [lindex $line 0] [lindex $line 1]
    if {[lindex $line 2] eq "unconnected"} {
        lappend unconnected [lindex $line 0]
    }
}
close $handle
puts "view_check_model: [dict size $directions] port bits expected, [llength $unconnected] inputs unconnected in the netlist"

# Take the clocks and constants from the constraints view
set handle [open $::env(CHECK_SDC)]
set sdc_text [read $handle]
close $handle
set clock_ports {}
foreach {line name period port} [regexp -all -inline -line {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+).*\[get_ports\s+\{?([^\s\}\]]+)\}?\]} $sdc_text] {
    dict set clock_ports $port [list $name $period]
}
set constants {}
foreach {line port} [regexp -all -inline -line {^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]} $sdc_text] {
    lappend constants $port
}
puts "view_check_model: clocks [dict keys $clock_ports], constants $constants, from [file tail $::env(CHECK_SDC)]"

# Read the abstract
puts "view_check_model: reading [file tail $::env(CHECK_LEF)]"
read_lef $::env(CHECK_TECH_LEF)
if {[catch {read_lef $::env(CHECK_LEF)} message]} {
    check "abstract read" 0 $message
    puts "view_check_model: FAIL: [join $faults {, }]"
    exit 1
}

# Check the abstract
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $block]
if {$master eq "NULL" || $master eq ""} {
    check "abstract" 0 "no macro $block in [file tail $::env(CHECK_LEF)]"
    puts "view_check_model: FAIL: [join $faults {, }]"
    exit 1
}
check "abstract class" [expr {[$master getType] eq "BLOCK"}] "[$master getType], [format {%.3f x %.3f um} \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]"

set lef_pins {}
set supplies {}
set wrong_direction {}
set bare {}
set pin_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    dict set lef_pins $name 1
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            dict incr pin_layers [[$box getTechLayer] getName]
        }
    }
    if {$shapes == 0} {
        lappend bare $name
    }
    if {[dict exists $directions $name] && [string tolower [$mterm getIoType]] ne [dict get $directions $name]} {
        lappend wrong_direction "$name:[string tolower [$mterm getIoType]]"
    }
}
set missing [lmap bit [dict keys $directions] {expr {[dict exists $lef_pins $bit] ? [continue] : $bit}}]
set extra [lmap pin [dict keys $lef_pins] {expr {[dict exists $directions $pin] ? [continue] : $pin}}]
check "abstract pins" [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $lef_pins] signal pins; missing [llength $missing] [sample $missing]; extra [llength $extra] [sample $extra]"
check "abstract directions" [expr {![llength $wrong_direction]}] "[llength $wrong_direction] differ from the netlist [sample $wrong_direction]"
check "abstract pin shapes" [expr {![llength $bare]}] "pins on [lsort -stride 2 $pin_layers]; [llength $bare] without a shape [sample $bare]"
check "abstract supplies" [expr {"VDD" in $supplies && "VSS" in $supplies}] "supply pins [lsort $supplies]"

# Check that the routing layers are blocked over the whole block
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set blocked $layer 1
    }
}
set open_layers [lmap layer {met1 met2 met3 met4} {expr {[dict exists $blocked $layer] ? [continue] : $layer}}]
check "abstract blockages" [expr {![llength $open_layers]}] \
    "whole area blocked on [lsort [dict keys $blocked]]; open [llength $open_layers] [sample $open_layers]"

# Read the model
puts "view_check_model: reading [file tail $::env(CHECK_LIB)]"
if {[catch {read_liberty $::env(CHECK_LIB)} message]} {
    check "model read" 0 $message
    puts "view_check_model: FAIL: [join $faults {, }]"
    exit 1
}

# Check the model's cell and ports
set cells [get_lib_cells -quiet */$block]
check "model cell" [expr {[llength $cells] == 1}] "[llength $cells] cells named $block in [file tail $::env(CHECK_LIB)]"
if {[llength $cells] != 1} {
    puts "view_check_model: FAIL: [join $faults {, }]"
    exit 1
}
set lib_cell [lindex $cells 0]
set lib_ports {}
set bus_names {}
foreach port [get_lib_pins -of_objects $lib_cell] {
    if {[$port is_bus]} {
        lappend bus_names [get_name $port]
        continue
    }
    dict set lib_ports [get_name $port] [get_property $port direction]
}
set missing [lmap bit [dict keys $directions] {expr {[dict exists $lib_ports $bit] ? [continue] : $bit}}]
set extra [lmap pin [dict keys $lib_ports] {expr {[dict exists $directions $pin] ? [continue] : $pin}}]
set wrong_direction {}
dict for {bit direction} $directions {
    if {[dict exists $lib_ports $bit] && [dict get $lib_ports $bit] ne $direction} {
        lappend wrong_direction "$bit:[dict get $lib_ports $bit]"
    }
}
check "model ports" [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $lib_ports] port bits in [llength $bus_names] buses and single pins; missing [llength $missing] [sample $missing]; extra [llength $extra] [sample $extra]"
check "model directions" [expr {![llength $wrong_direction]}] "[llength $wrong_direction] differ from the netlist [sample $wrong_direction]"
set not_clocks [lmap port [dict keys $clock_ports] {expr {[dict exists $lib_ports $port] && [get_property [get_lib_pins [get_full_name $lib_cell]/$port] is_clock] ? [continue] : $port}}]
check "model clock pins" [expr {[dict size $clock_ports] > 0 && ![llength $not_clocks]}] \
    "[dict keys $clock_ports] expected as clocks; not clocks in the model: [llength $not_clocks] $not_clocks"

# Find the clock of each port's checks and clock-to-output arcs
set related {}
foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set from] eq "NULL"} {
        continue
    }
    if {[$arc_set role] in {setup hold recovery removal "Reg Clk to Q"}} {
        dict set related [get_name [$arc_set to]] [get_name [$arc_set from]]
    }
}

# Link the top
# A port that the abstract or the model lacks stops the session here.
puts "view_check_model: linking [file tail $::env(CHECK_TOP_NETLIST)]"
if {[catch {read_verilog $::env(CHECK_TOP_NETLIST); link_design $::env(CHECK_TOP)} message]} {
    check "top linked" 0 $message
    puts "view_check_model: FAIL: [join $faults {, }]"
    exit 1
}
set block_instance [get_cells -quiet $instance]
check "top linked" [expr {[llength $block_instance] == 1 && [get_property $block_instance ref_name] eq $block}] \
    "[get_full_name $block_instance] of [get_property $block_instance ref_name], [llength [get_pins $instance/*]] pins"

# Time the top with zero outside delays
foreach {port clock} $clock_ports {
    create_clock -name [lindex $clock 0] -period [lindex $clock 1] [get_ports $port]
}
foreach clock [all_clocks] {
    puts [format "view_check_model: clock %-6s period %.3f ns" [get_name $clock] [get_property $clock period]]
}
set untimed {}
set expected_untimed {}
set input_count 0
set output_count 0
dict for {bit direction} $directions {
    if {[dict exists $clock_ports $bit]} {
        continue
    }
    if {![dict exists $related $bit]} {
        if {$bit in $constants || $bit in $unconnected} {
            lappend expected_untimed $bit
        } else {
            lappend untimed $bit
        }
        continue
    }
    set clock_port [dict get $related $bit]
    if {![dict exists $clock_ports $clock_port]} {
        lappend untimed "$bit:$clock_port"
        continue
    }
    set clock [lindex [dict get $clock_ports $clock_port] 0]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $bit]
        incr input_count
    } else {
        set_output_delay 0 -clock $clock [get_ports $bit]
        incr output_count
    }
}
check "model arcs" [expr {![llength $untimed]}] \
    "$input_count inputs and $output_count outputs have arcs; [llength $expected_untimed] constant or unconnected without; [llength $untimed] others without [sample $untimed]"

# Find a path through every timed port
set pathless {}
foreach pin [get_pins $instance/*] {
    set bit [get_property $pin lib_pin_name]
    if {![dict exists $directions $bit] || [dict exists $clock_ports $bit] || $bit in $expected_untimed || $bit in $untimed} {
        continue
    }
    if {![llength [find_timing_paths -through $pin -path_delay min_max]]} {
        lappend pathless $bit
    }
}
check "paths through the block" [expr {![llength $pathless]}] "[expr {$input_count + $output_count}] ports timed; [llength $pathless] without a path [sample $pathless]"
puts "view_check_model: worst setup and hold through the block, outside delays zero"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -through [get_pins $instance/*] -digits 3

if {[llength $faults]} {
    puts "view_check_model: FAIL: [join $faults {, }]"
    exit 1
}
puts [format "view_check_model: PASS: %s %.3f x %.3f um, %d pins, %d inputs and %d outputs timed" $block \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict size $lef_pins] $input_count $output_count]
