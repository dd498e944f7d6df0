# After the clock tree

# Bar the tree cells again
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) $::env(CLOCK_TREE_CELLS)]
set_dont_use $::env(CLOCK_TREE_CELLS)

# Time the ports against the built tree
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Repair hold, with the delay cells freed for this step alone
unset_dont_use $::env(HOLD_FIX_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_FIX_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Record the timing after repair
set report $::env(REPORTS_DIR)/4_cts_repair.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
report_design_area >> $report
