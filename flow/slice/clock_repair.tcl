# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf behind a clock gate would stop the SRAM clock whenever the gate is shut.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst getFirstInput] getNet]
  }
  return 0
}

# leaf buffers of the register tree
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$leaf getMaster] getName]] || [dict exists $leaves [$leaf getName]]} continue
    set feed [[$leaf getFirstInput] getNet]
    if {![behind_gate $feed]} {
      dict set leaves [$leaf getName] $leaf
    }
  }
}
puts "Register tree: [dict size $leaves] leaf buffers outside the clock gates"
if {![dict size $leaves]} {
  error "clock_repair.tcl: the register tree has no leaf buffer"
}

# SRAM clock pins onto the register tree
# Each SRAM gets a copy of the nearest leaf buffer, fed from the same net and placed by its
# clock pins, so that the SRAM is clocked with the registers.
set by_inst {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend by_inst $inst_name $pin_name
}
dict for {inst_name pin_names} $by_inst {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pin_names 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [$inst getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set nearest NULL
  set best_distance 0
  foreach leaf [dict values $leaves] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "${inst_name}_clock_buffer"]
  set net [odb::dbNet_create $block "${inst_name}_clock"]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect [[$nearest getFirstInput] getNet]
  [$buffer getFirstOutput] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  # left of the pins, clear of the halo and the pin-access band
  $buffer setLocation [expr {$pin_x - round(4.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s (%s) from %s, %.1f um away" $inst_name [join $pin_names ,] [$nearest getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# constraints on the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair, both corners, with the hold targets of hold_repair.tcl
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_split
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock and timing figures
set reports $::env(REPORTS_DIR)
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $reports/cts_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $reports/cts_timing.rpt
puts [format "Tree timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
