# After the clock tree

# Bar the tree cells again
set ::env(DONT_USE_CELLS) [concat $::env(DONT_USE_CELLS) $::env(CLOCK_TREE_CELLS)]
set_dont_use $::env(CLOCK_TREE_CELLS)

# Time the ports against the built tree
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Tighten the hub inputs for repair
# The block's timing models read these pins at any input slew up to 0.5 ns
# and from either end of the clock tree, which costs them up to 0.27 ns of
# setup against the sign-off reading, so repair takes them 0.3 ns tighter.
# The bits registered at the pin have about 3 ns of setup room at ss, and
# they get 0.1 ns more hold margin than the rest. The ready and valid inputs
# that feed logic keep the flow's margin, because their delay cells would land
# on the net that the logic shares. Later stages read these targets from the
# stage's constraints, so the flow's own reports time the hub inputs tighter
# than sign-off and the views, which read the budgets as the SDC sets them.
set hub_setup_margin 0.3
set hub_hold_margin 0.1
set hub_registered_inputs [get_ports {br_rsp_valid br_rsp_data[*] ci_first ci_data[*]}]
set_input_delay {*}$core_outside -max [expr {$hub_budget + $hub_setup_margin}] $hub_inputs
set_input_delay {*}$core_outside -min [expr {-$hub_hold_margin}] $hub_registered_inputs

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
