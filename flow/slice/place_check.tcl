# Placed slice: legality, constraints, supplies and timing at the slow corner

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# legality
set violations [check_placement -verbose -report_file_name $reports/place_legality.rpt]
if {$violations ne "" && $violations > 0} {
  error "place_check.tcl: $violations placement faults"
}

# constraints
source [file join [file dirname [info script]] constraint_check.tcl]

# supplies
source [file join [file dirname [info script]] grid_check.tcl]

# timing
estimate_parasitics -placement
set timing $reports/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} >> $timing
report_tns -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
puts "Placed timing, slow corner: WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"

# threshold mix
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr by_vt($vt)
  }
}
set cells [expr {$by_vt(L) + $by_vt(R) + $by_vt(SL)}]
puts [format "Threshold mix: LVT %d, RVT %d, SLVT %d (%.1f %% of %d cells)" $by_vt(L) $by_vt(R) $by_vt(SL) [expr {100.0 * $by_vt(SL) / $cells}] $cells]
