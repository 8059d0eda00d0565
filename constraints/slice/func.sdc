# qm_slice, functional mode

set core_period 1137.7
set enqueue_delay 600
set enqueue_early 25
set spine_delay 500
set test_delay 500
source [file join [file dirname [info script]] clock.sdc]

# BIST collars and scan muxes stay on their functional inputs in this mode.
set_case_analysis 0 [get_ports bist_mode]
# Scan mode is off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# No shift in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
