# qm_slice for synthesis and layout: all modes at once, with the mode pins free

# The mode pins carry no case analysis here, so that functional and BIST paths are both
# optimized at clk_core and shift paths get their hold repair. Sign-off times each mode alone.
set core_period 1137.7
set enqueue_delay 600
set enqueue_early 25
set spine_delay 500
set test_delay 500
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] ports.sdc]
