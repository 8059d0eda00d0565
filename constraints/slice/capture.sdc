# qm_slice, scan capture at 100 MHz

set core_period 10000
set enqueue_delay 3000
set enqueue_early 0
set spine_delay 3000
set test_delay 3000
source [file join [file dirname [info script]] clock.sdc]

# Every scan flop takes its functional input in this mode.
set_case_analysis 0 [get_ports scan_en]
# Scan mode holds the clock gates open.
set_case_analysis 1 [get_ports scan_mode]
# The collars pass the functional side.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] ports.sdc]
