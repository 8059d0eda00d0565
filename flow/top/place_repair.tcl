# Setup repair after detailed placement, reports and DEF

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 900 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_design_area >> $report
report_cell_usage >> $report
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $report

write_def $::env(RESULTS_DIR)/3_place.def
