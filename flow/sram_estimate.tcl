# Setup with the SRAMs read at the plan's slow-corner estimate

foreach name {ESTIMATE_LIBS ESTIMATE_NETLIST ESTIMATE_SPEF ESTIMATE_SDC ESTIMATE_DERATE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "sram_estimate: FAIL: $name is not set"
    exit 1
  }
}

# Read the final netlist with the slow corner's parasitics
foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_verilog $::env(ESTIMATE_NETLIST)
link_design cqm
read_spef $::env(ESTIMATE_SPEF)
set ::clock_tree_built 1
source $::env(ESTIMATE_SDC)

# Time setup as sign-off does, then with the SRAMs slowed to the estimate
# The SRAM views are typical only, and the constraints derate them by 10%.
# The plan takes their read at ss as the typical read times 2.1, the kit's
# cells' own ratio, so the late derate here is 2.1 in place of 1.1.
set signoff_slack [sta::worst_slack_cmd max]
set srams [get_lib_cells */sky130_sram_*]
if {[llength $srams] == 0} {
  puts "sram_estimate: FAIL: no SRAM cells in the libraries"
  exit 1
}
set_timing_derate -late $::env(ESTIMATE_DERATE) -cell_delay $srams
set estimate_slack [sta::worst_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3

puts [format "sram_estimate: setup at ss %+.3f ns with the SRAMs as sign-off reads them, %+.3f ns with their read at %.1f times the typical view" \
  [expr {$signoff_slack * 1e9}] [expr {$estimate_slack * 1e9}] $::env(ESTIMATE_DERATE)]
if {$estimate_slack < 0} {
  puts "sram_estimate: FAIL: setup misses with the SRAMs read at the estimate"
  exit 1
}
puts "sram_estimate: PASS"
