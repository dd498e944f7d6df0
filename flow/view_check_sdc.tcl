# Constraints view read back

set faults {}

proc check {name passed detail} {
    global faults
    puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend faults $name
    }
}

# Check the inputs
foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SDC CHECK_VIEWS_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "view_check_sdc: FAIL: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
    if {![file isfile $path]} {
        puts "view_check_sdc: FAIL: missing $path"
        exit 1
    }
}

# Scan the text for files it reads
# The view must stand alone, so it may neither source a file nor name a path
# outside the views, such as the sign-off command's helper procs.
set handle [open $::env(CHECK_SDC)]
set text [read $handle]
close $handle
set views_dir [file normalize $::env(CHECK_VIEWS_DIR)]
set readers {}
set outside {}
set helpers {}
set line_number 0
foreach line [split $text "\n"] {
    incr line_number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {(^|[\s\[;\{])(source|read_sdc|read_liberty|read_verilog|read_spef|package|load|open|exec)\s} $line -> _ command]} {
        lappend readers "$line_number:$command"
    }
    foreach word [regexp -all -inline {\S+} $line] {
        set word [string trim $word "\{\}\[\]\""]
        if {![regexp {^~?/|\$(::)?env\(} $word]} {
            continue
        }
        if {[string index $word 0] eq "/" && [string first "$views_dir/" [file normalize $word]] == 0} {
            continue
        }
        lappend outside "$line_number:$word"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
        lappend helpers $line_number
    }
}
check "stands alone" [expr {[llength $readers] == 0}] \
    [expr {[llength $readers] ? "reads files at lines [lrange $readers 0 9]" : "no source, package or file command"}]
check "no outside paths" [expr {[llength $outside] == 0}] \
    [expr {[llength $outside] ? "[llength $outside] paths, first [lrange $outside 0 4]" : "no file path outside [file tail $views_dir]"}]
check "no helper procs" [expr {[llength $helpers] == 0}] \
    [expr {[llength $helpers] ? "calls the sign-off helpers at lines [lrange $helpers 0 9]" : "resolved port budgets only"}]
foreach command {create_clock set_input_delay set_output_delay set_clock_uncertainty set_case_analysis set_load set_driving_cell set_max_transition set_timing_derate set_max_delay set_false_path set_propagated_clock} {
    dict set command_counts $command [regexp -all -line "^\\s*$command\\s" $text]
}
puts "view_check_sdc: commands in [file tail $::env(CHECK_SDC)]: $command_counts"

# Load the netlist
puts "view_check_sdc: reading [file tail $::env(CHECK_NETLIST)] with [llength $::env(CHECK_LIBS)] Liberty files"
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Read the constraints in a fresh session
# Every warning while reading counts, since an unmatched name only warns.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set read_text [sta::redirect_string_end]
puts -nonewline $read_text
check "read" [expr {!$read_error}] [expr {$read_error ? $message : "read_sdc finished"}]
set warnings [regexp -all -inline -line {^Warning.*$} $read_text]
set unmatched [regexp -all -inline -line {^Warning.*not found.*$} $read_text]
check "objects matched" [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] unmatched, first: [lindex $unmatched 0]" : "every name found"}]
check "no warnings" [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] ? "[llength $warnings] warnings, first: [lindex $warnings 0]" : "none while reading"}]
if {$read_error} {
    puts "view_check_sdc: FAIL: [join $faults {, }]"
    exit 1
}

# Report the clocks
set clocks [all_clocks]
foreach clock $clocks {
    puts [format "view_check_sdc: clock %-6s period %.3f ns, %s" [get_name $clock] [get_property $clock period] \
        [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]]
}
check "clocks" [expr {[llength $clocks] > 0}] "[llength $clocks] clocks"

# Count the unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_text -> unconstrained
if {$unconstrained} {
    puts [join [lrange [split [string trim $setup_text] "\n"] 0 20] "\n"]
}
check "endpoints constrained" [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# Check the port delays
# A port that is only the start of a set_max_delay, such as an asynchronous
# reset, needs no input delay.
set bounded [regexp -all -inline {set_max_delay[^\n]*(?:\\\n[^\n]*)*-from\s+\[get_ports\s+\{?[^\s\}\]]+} $text]
set bounded [lmap entry $bounded {lindex [regexp -inline {get_ports\s+\{?([^\s\}\]]+)} $entry] 1}]
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set port_text [sta::redirect_string_end]
set undelayed {}
foreach line [split $port_text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $bounded} {
        lappend undelayed $port
    }
}
check "port delays" [expr {![llength $undelayed]}] \
    "[llength $undelayed] ports without a delay, clocks, constants and ports bounded by set_max_delay ($bounded) aside [join [lrange $undelayed 0 7] " "]"

if {[llength $faults]} {
    puts "view_check_sdc: FAIL: [join $faults {, }]"
    exit 1
}
puts "view_check_sdc: PASS: [llength $clocks] clocks, [dict get $command_counts set_input_delay] input and [dict get $command_counts set_output_delay] output delays, no unconstrained endpoint"
