# Supply checks after the grid: every supply pin on its net, and each net one connected grid

global_connect

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "grid_check.tcl: $open_pins supply pins are not connected"
}

# Before placement only the grid itself, the macros and the taps are checked.
set stage_args {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isPlaced]} {
    set stage_args -floorplanning
    break
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage_args -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
