source $::env(PROJECT)/flow/load.tcl
estimate_parasitics -placement

# SUMMARY
set report $::env(TIMING_REPORT)
puts "mode $::env(CHECK_MODE), corner slow, placement parasitics"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# WORST PATHS
# One path to each of the worst endpoints, enough for triage by unit.
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
