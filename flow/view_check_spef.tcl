# Parasitics view read back

set faults {}

proc check {name passed detail} {
    global faults
    puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend faults $name
    }
}

# Check the inputs
foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_TOP} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "view_check_spef: FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file isfile $path]} {
        puts "view_check_spef: FAIL: missing $path"
        exit 1
    }
}

# Read the header and count the nets
set handle [open $::env(CHECK_SPEF)]
set design ""
set spef_nets 0
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    } elseif {$design eq "" && [regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> name]} {
        set design $name
    }
}
close $handle
check "design name" [expr {$design eq $::env(CHECK_TOP)}] "*DESIGN $design, $spef_nets nets in [file tail $::env(CHECK_SPEF)]"

# Load the netlist
puts "view_check_spef: reading [file tail $::env(CHECK_NETLIST)] with [llength $::env(CHECK_LIBS)] Liberty files"
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set nets [llength [get_nets *]]

# Read the parasitics
# A name that the netlist lacks only warns, so every warning counts.
sta::redirect_string_begin
set read_error [catch {read_spef $::env(CHECK_SPEF)} message]
set read_text [sta::redirect_string_end]
check "read" [expr {!$read_error}] [expr {$read_error ? $message : "read_spef finished"}]
set warnings [regexp -all -inline -line {^Warning.*$} $read_text]
check "names matched" [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings, first: [lindex $warnings 0]" : "every instance and net found"}]
if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
}

# Find the drivers without parasitics
# A driver whose pin has no net, or whose net reaches no load, has no wire to
# extract. Every other driver must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_text [sta::redirect_string_end]
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial
set floating 0
set loaded {}
set unresolved {}
foreach line [split $annotation_text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }

    # Look the driver up as a pin, as written or with its brackets escaped, or as a port
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        lappend unresolved $name
        continue
    }
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr floating
    } else {
        lappend loaded $name
    }
}
check "nets annotated" [expr {![llength $loaded] && ![llength $unresolved] && $partial == 0}] \
    "$spef_nets nets in the file, $nets in the netlist; $unannotated drivers unannotated, $floating of them with no load, [llength $loaded] with loads [join [lrange $loaded 0 7] " "] and [llength $unresolved] not found [join [lrange $unresolved 0 3] " "]; $partial partially annotated"
if {$read_error} {
    puts "view_check_spef: FAIL: [join $faults {, }]"
    exit 1
}

# Time the block with the views
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_text [sta::redirect_string_end]
check "constraints" [expr {!$sdc_error}] [expr {$sdc_error ? $message : "[llength [regexp -all -inline -line {^Warning.*$} $sdc_text]] warnings"}]
set slacks ""
if {!$sdc_error} {
    sta::redirect_string_begin
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set slack_text [sta::redirect_string_end]
    puts -nonewline $slack_text
    set setup [lindex [regexp -inline {worst slack max (\S+)} $slack_text] 1]
    set hold [lindex [regexp -inline {worst slack min (\S+)} $slack_text] 1]
    set slacks ", worst setup $setup ns and hold $hold ns for reference"
}

if {[llength $faults]} {
    puts "view_check_spef: FAIL: [join $faults {, }]"
    exit 1
}
puts "view_check_spef: PASS: $spef_nets nets, every loaded driver annotated$slacks"
