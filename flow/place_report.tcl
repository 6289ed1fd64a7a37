# Placement reports and the checks that stop the flow

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Legal placement and a whole grid
check_placement -verbose -report_file_name $reports/3_place_legality.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Constraints
# The flow's steps carry the constraints as the first one read them, before the
# chains had lockup latches, so they are read again from the project's file.
# Every data pin and output must then be timed in the functional mode.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
with_output_to_variable setup_gaps { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set gaps [open $reports/3_place_constraints.rpt w]
puts $gaps $setup_gaps
close $gaps
if {[string match "*Warning*" $setup_gaps]} {
    utl::error FLW 50 "placement: the constraints leave endpoints or clocks untimed, see 3_place_constraints.rpt"
}

# Timing at the slow corner as placed
# These paths show the logic depth and the distances that the RTL leaves.
report_tns > $reports/3_place_slack.rpt
report_wns >> $reports/3_place_slack.rpt
report_worst_slack -max >> $reports/3_place_slack.rpt
report_worst_slack -min >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/3_place_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/3_place_failing.tsv

# Setup repair
# Long nets get buffers and slow cells get sizes now, with the project's own
# constraints; hold waits for the clock tree.
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_tns > $reports/3_place_repaired_slack.rpt
report_wns >> $reports/3_place_repaired_slack.rpt
report_worst_slack -max >> $reports/3_place_repaired_slack.rpt
report_worst_slack -min >> $reports/3_place_repaired_slack.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/3_place_repaired_failing.tsv
report_design_area > $reports/3_place_area.rpt
check_placement -verbose -report_file_name $reports/3_place_legality.rpt

# DEF for the checks that run outside the router
write_def $results/3_place.def
write_verilog $results/3_place.v
