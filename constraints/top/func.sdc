# Functional mode of qm_top

source constraints/top/clocks.sdc

# Memory BIST and scan are off in functional use, so the collars pass the
# functional inputs and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/top/environment.sdc
source constraints/top/ports.sdc
source constraints/top/crossings.sdc
