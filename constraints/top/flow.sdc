# qm_top for layout: the functional clocks with the scan enable free

source constraints/top/clocks.sdc

# BIST and scan mode stay off. The scan enable is left free, so that the stitched chains get
# their hold repair with the functional paths. Sign-off times each mode from its own file.
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 0 [get_ports scan_mode]

source constraints/top/environment.sdc
source constraints/top/ports.sdc
source constraints/top/crossings.sdc

# Every sign-off mode holds the scan enable by case analysis, so no path from it is timed
# there. Here it is free only for the chains' sake, and its own paths are left out.
set_false_path -from [get_ports scan_en]
