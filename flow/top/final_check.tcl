# Routed timing at each corner, on the extracted parasitics

# The final report reads the SPEF once, which leaves the fast corner a few ps off, so each
# corner reads it here on its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set reports $::env(REPORTS_DIR)
set timing $reports/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $timing
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $timing
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $timing
report_checks -path_delay max -corner fast -group_path_count 5 -format end >> $timing
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -digits 1 > $reports/final_clock.rpt
report_clock_latency -digits 1 >> $reports/final_clock.rpt

foreach corner {slow fast} {
  puts [format "Routed timing, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
