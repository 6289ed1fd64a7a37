# Timing repair behind the clock trees

set reports $::env(REPORTS_DIR)

# Constraints with the trees in place
# The step still holds the constraints as placement wrote them. They are read
# again with the trees marked as built, and the clocks propagated, so that the
# port budgets count from the clock at its pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tns > $reports/4_cts_before_repair.rpt
report_wns >> $reports/4_cts_before_repair.rpt
report_worst_slack -max >> $reports/4_cts_before_repair.rpt
report_worst_slack -min >> $reports/4_cts_before_repair.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns > $reports/4_cts_slack.rpt
report_wns >> $reports/4_cts_slack.rpt
report_worst_slack -max >> $reports/4_cts_slack.rpt
report_worst_slack -min >> $reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/4_cts_hold_paths.rpt
report_design_area > $reports/4_cts_area.rpt
