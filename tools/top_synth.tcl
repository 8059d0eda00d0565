# Synthesis of qm_top, the slices as black boxes by their Liberty view

set_thread_count $::env(TOP_THREADS)

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Flops stay as written, so that the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top qm_top $::env(TOP_RTL)

read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

synthesize -effort high
report_results
report_cell_usage > $::env(TOP_REPORTS)/synth_cells.txt
report_design_area > $::env(TOP_REPORTS)/synth_area.txt
report_checks -path_count 20 > $::env(TOP_REPORTS)/synth_paths.txt
write_netlist $::env(TOP_NETLIST)

# spine size, the top's own cells beside the eight slices
set slices [llength [get_cells -filter "ref_name == qm_slice" *]]
set cells [llength [get_cells *]]
set registers 0
foreach cell [all_registers] {
  if {[get_property $cell ref_name] ne "qm_slice"} {
    incr registers
  }
}
set summary [open $::env(TOP_REPORTS)/spine_cells.txt w]
puts $summary "slices $slices"
puts $summary "spine_cells [expr {$cells - $slices}]"
puts $summary "spine_registers $registers"
close $summary
