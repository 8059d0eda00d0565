# Memory BIST mode of qm_top, at the functional clock rates

source constraints/top/clocks.sdc

# BIST drives the memories through the collars while scan stays off.
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/top/environment.sdc
source constraints/top/ports.sdc
source constraints/top/crossings.sdc
