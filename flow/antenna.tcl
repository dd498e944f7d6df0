# After global routing

# Route again what each repair below changes
proc repair_on_routes {body} {
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Repair slew, load and setup on global-route parasitics
repair_on_routes repair_design_helper
repair_on_routes {repair_timing_helper -setup}

# Repair hold, with the delay cells freed for this step alone
# The delay cells' slow edges into long wires get slew and load repaired once
# more.
repair_on_routes {
  unset_dont_use $::env(HOLD_FIX_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(HOLD_FIX_CELLS)
  repair_design_helper
}

# Route every net again once the repairs are done
# The incremental updates after each repair keep the routes of the nets that
# they did not touch, and left one gcell edge a track over the adjusted
# capacity in runs 67 and 68, where the first route had ended with none.
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# Repair antennas below the rule's ratios
# The SRAM inputs carry an antenna gate area only in the run-time LEF, and the
# margin covers what the global routes do not foretell of the final wires.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
estimate_parasitics -global_routing

# Record the timing on global-route parasitics
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
