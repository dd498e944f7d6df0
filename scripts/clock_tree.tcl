# Clock tree figures of the routed layout

# Planned clock pins of the eight SRAMs, clk0 and clk1 of each
set sram_clock_pins 16
set faults {}

proc check {name passed detail} {
    global faults
    puts [format "%-4s  %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        lappend faults $name
    }
}

proc figures {times} {
    set sorted [lsort -real $times]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $low $mean $high [expr {$high - $low}]
}

# Check the inputs
foreach name {TREE_DESIGN TREE_LIBS TREE_SDC TREE_SPEF TREE_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "clock_tree: FAIL: $name is not set"
        exit 1
    }
}
set lefs [expr {[info exists ::env(TREE_LEFS)] ? $::env(TREE_LEFS) : {}}]
foreach path [concat $::env(TREE_DESIGN) $::env(TREE_LIBS) $::env(TREE_SDC) $::env(TREE_SPEF) $lefs] {
    if {![file isfile $path]} {
        puts "clock_tree: FAIL: missing $path"
        exit 1
    }
}

# Load the layout and its parasitics
puts "clock_tree: reading $::env(TREE_DESIGN) with $::env(TREE_SPEF)"
foreach library $::env(TREE_LIBS) {
    read_liberty $library
}
if {[file extension $::env(TREE_DESIGN)] eq ".odb"} {
    read_db $::env(TREE_DESIGN)
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $::env(TREE_DESIGN)
}
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)

# Time the tree without the OCV derates
# The constraints derate early and late delays by 5%, which would count as
# skew between any two sinks. Only the tree's own spread is wanted here.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Sort the sinks
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros [$instance getName]
    }
}
set arrivals {}
set sinks {}
set unclocked {}
set doubled {}
set sram_pins {}
set leaf_nets {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set kind [expr {[get_full_name [$pin instance]] in $macros ? "sram" : "flop"}]
    if {$kind eq "sram"} {
        lappend sram_pins $name
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend doubled $name
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals "$clocks $kind" $arrival
    dict set sinks $name [list $clocks $kind $arrival]
    dict set leaf_nets [get_full_name [get_nets -of_objects $pin]] 1
}
puts "clock_tree: [dict size $sinks] clocked sinks on [dict size $leaf_nets] leaf nets"

# Check that the leaf nets carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
        dict set unannotated $driver 1
    }
}
set bare {}
foreach net [dict keys $leaf_nets] {
    set drivers [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $drivers]} {
        set drivers [get_ports -of_objects [get_nets $net]]
    }
    foreach driver $drivers {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            lappend bare $net
        }
    }
}
check "parasitics" [expr {[llength $bare] == 0}] \
    "[expr {[dict size $leaf_nets] - [llength $bare]}] of [dict size $leaf_nets] leaf nets of the trees are annotated[expr {[llength $bare] ? "; bare: [join [lrange $bare 0 4] {, }]" : ""}]"

# Check the sinks
check "clocked sinks" [expr {[llength $unclocked] == 0 && [llength $doubled] == 0}] \
    "[llength $unclocked] register clock pins without a clock[expr {[llength $unclocked] ? " ([join [lrange $unclocked 0 4] {, }])" : ""}], [llength $doubled] with two"
set on_clk [expr {[dict exists $arrivals "clk sram"] ? [llength [dict get $arrivals "clk sram"]] : 0}]
check "SRAM clock pins" [expr {[llength $sram_pins] == $sram_clock_pins && $on_clk == $sram_clock_pins}] \
    "$on_clk of [llength $sram_pins] SRAM clock pins on clk, $sram_clock_pins planned"
check "hclk sinks" [dict exists $arrivals "hclk flop"] \
    "[expr {[dict exists $arrivals {hclk flop}] ? [llength [dict get $arrivals {hclk flop}]] : 0}] flops on hclk"

# Report insertion delay and skew
set groups {
    "clk flop" "clk, flops"
    "clk sram" "clk, SRAM clock pins"
    "clk" "clk, flops and SRAM clock pins"
    "hclk flop" "hclk, flops"
}
set means {}
foreach {key label} $groups {
    set times {}
    dict for {group values} $arrivals {
        if {$group eq $key || [lindex $group 0] eq $key} {
            lappend times {*}$values
        }
    }
    if {![llength $times]} {
        puts "note  $label: no sinks"
        continue
    }
    lassign [figures $times] low mean high skew
    dict set means $key $mean
    puts [format "note  %s: %d sinks, insertion delay %.3f min, %.3f mean, %.3f max ns, skew %.3f ns" \
        $label [llength $times] $low $mean $high $skew]
}
if {[dict exists $means "clk flop"] && [dict exists $means "clk sram"]} {
    set offset [expr {[dict get $means "clk sram"] - [dict get $means "clk flop"]}]
    puts [format "note  clk: the SRAM clock pins' mean arrival is %.3f ns %s the flops' mean" \
        [expr {abs($offset)}] [expr {$offset < 0 ? "before" : "after"}]]
}

# Write every sink's arrival
set out [open $::env(TREE_REPORT) w]
puts $out "# Clock arrival at every sink, from extracted parasitics without derates"
puts $out "# clock\tkind\tpin\tarrival_ns"
dict for {name entry} $sinks {
    lassign $entry clock kind time
    puts $out [format "%s\t%s\t%s\t%.4f" $clock $kind $name $time]
}
close $out
puts "clock_tree: arrivals written to $::env(TREE_REPORT)"

if {[llength $faults]} {
    puts "clock_tree: FAILED [llength $faults] checks: [join $faults {, }]"
    exit 1
}
puts "clock_tree: all checks passed"
