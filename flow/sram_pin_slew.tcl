# SRAM input pin slew

# Check the inputs
foreach name {SLEW_CORNER SLEW_DESIGN SLEW_LIBS SLEW_SPEF SLEW_SDC SLEW_TABLE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "sram_pin_slew: FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(SLEW_DESIGN) $::env(SLEW_LIBS) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
    if {![file isfile $path]} {
        puts "sram_pin_slew: FAIL: missing $path"
        exit 1
    }
}

# Load the layout with this corner's parasitics
# The SRAMs have a typical view only, which stands in at this corner too.
puts "sram_pin_slew: $::env(SLEW_CORNER): reading [file tail $::env(SLEW_DESIGN)] with [file tail $::env(SLEW_SPEF)]"
foreach library $::env(SLEW_LIBS) {
    read_liberty $library
}
read_db $::env(SLEW_DESIGN)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

# Measure every address, mask, data and control pin of the SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set worst [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0|din0)\[\d+\]$|^(csb0|csb1|web0)$} $pin_name]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }

        # Find the driver and its distance
        set driver "none"
        set driver_cell "none"
        set distance -1
        set shape [$iterm getBBox]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
                set driver_cell [[[$other getInst] getMaster] getName]
                set driver_shape [$other getBBox]
                set distance [expr {(abs([$shape xCenter] - [$driver_shape xCenter]) + abs([$shape yCenter] - [$driver_shape yCenter])) / double($dbu)}]
            }
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]

        # Read the slews and the limit
        set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$macro getName]/$pin_name"]]
        set slews {}
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend slews [expr {[catch {get_property $sta_pin $property} value] ? "NA" : $value}]
        }
        set limit "NA"
        set check_text [with_output_to_variable report {report_check_types -max_slew -net [get_nets -of_objects $sta_pin] -verbose -max_count 100 -digits 4}]
        regexp "Pin [string map {[ \\[ ] \\] . \\.} [$macro getName]/$pin_name] \[^\n\]*\n\\s*max slew\\s+(\\S+)" $report -> limit
        lappend rows [list [$macro getName] [[$macro getMaster] getName] $pin_name {*}$slews $limit $driver $driver_cell \
            [format %.2f $distance] [format %.2f $length]]

        # Keep the worst setup and hold slack of each group of pins
        regsub {\[\d+\]$} $pin_name "" group
        foreach {property kind} {slack_max setup slack_min hold} {
            if {[catch {get_property $sta_pin $property} slack] || ![string is double -strict $slack] || abs($slack) > 1e6} {
                continue
            }
            if {![dict exists $worst $kind $group] || $slack < [lindex [dict get $worst $kind $group] 0]} {
                dict set worst $kind $group [list $slack "[$macro getName]/$pin_name"]
            }
        }
    }
}

# Write the table
set handle [open $::env(SLEW_TABLE) w]
puts $handle [join {corner macro master pin slew_max_rise slew_max_fall slew_min_rise slew_min_fall limit driver driver_cell distance_um wire_um} "\t"]
foreach row $rows {
    puts $handle [join [linsert $row 0 $::env(SLEW_CORNER)] "\t"]
}
close $handle
puts "sram_pin_slew: $::env(SLEW_CORNER): [llength $rows] SRAM pins written to $::env(SLEW_TABLE)"
foreach kind {setup hold} {
    if {![dict exists $worst $kind]} {
        continue
    }
    dict for {group entry} [dict get $worst $kind] {
        lassign $entry slack pin
        puts [format "sram_pin_slew: %s: worst %s slack at %s pins %.3f ns, %s" $::env(SLEW_CORNER) $kind $group $slack $pin]
    }
}
if {![llength $rows]} {
    puts "sram_pin_slew: FAIL: no SRAM pins found"
    exit 1
}
