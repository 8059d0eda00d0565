# Timing on the global routes, before detailed routing

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/grt_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/grt_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $reports/grt_timing.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $reports/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_timing.rpt
report_clock_skew -digits 1 >> $reports/grt_timing.rpt
puts [format "Global route timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
