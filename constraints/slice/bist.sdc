# qm_slice, memory BIST at clk_core

set core_period 1137.7
set enqueue_delay 600
set enqueue_early 25
set spine_delay 500
set test_delay 500
source [file join [file dirname [info script]] clock.sdc]

# The BIST engine drives every SRAM through its collar in this mode.
set_case_analysis 1 [get_ports bist_mode]
# Scan mode is off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# No shift in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
