# Slice synthesis with gatesyn: gatesyn tools/synth.tcl TOP SDC OUT_DIR THREADS RTL_FILES...

lassign $argv top sdc out threads
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# libraries
# Standard cells come first, because the first file sets the units (ps, fF). Cells without a
# scan twin (DFFHQx4, falling-edge and set/reset flops) and latches are barred, so that every
# register can be swapped for SDFH after the floorplan.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
foreach vt {L R SL} {
  read_liberty -dont_use $dont_use [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
set_thread_count $threads

# design
# The SRAM wrappers stay modules of their own, so that each collar stays one 2:1 mux in front
# of its macro pin and no functional logic is merged into it.
set_keep_hierarchy qm_sram_256x64 qm_sram_256x32 qm_regfile_128x64 qm_regfile_64x64
read_rtl -top $top {*}$rtl_files

# Registers keep their names and polarity, and constant or equal ones stay, so that the
# sign-off RTL check and eqcheck can pair every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# summary: cells, flops, threshold mix and area
array set by_vt {L 0 R 0 SL 0 other 0}
set flops 0
set clock_gates 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr by_vt($vt)
  } else {
    incr by_vt(other)
  }
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr clock_gates }
}
set cells [expr {$by_vt(L) + $by_vt(R) + $by_vt(SL)}]
set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $by_vt(other)"
foreach vt {L R SL} {
  puts $summary [format "vt_%s %d %.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
}
puts $summary [format "cell_area %.1f" $cell_area]
puts $summary [format "macro_area %.1f" $macro_area]
close $summary
