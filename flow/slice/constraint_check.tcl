# Every endpoint constrained, and no loop or unclocked register

set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $setup_report
set stream [open $setup_report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  puts $findings
  error "constraint_check.tcl: constraint gaps, see $setup_report"
}
