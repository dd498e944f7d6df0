# Final timing and checks

# Record the extracted timing, each corner on its own
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Check antennas on the final wires
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt
