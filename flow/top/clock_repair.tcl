# After the tree: spine leaves tuned to the slices, constraints on the tree, timing repair

set_propagated_clock [all_clocks]

# Arrival of the rising clock edge at a pin at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core edge at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc slice_slew {} {
  set slews [lmap index {0 1 2 3 4 5 6 7} {get_property [get_pins u_slice$index/clk_core] slew_max_rise}]
  expr {[tcl::mathop::+ {*}$slews] / 8.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc leaf_flops {row} {
  set chain [dict get $::leaf_chains $row]
  set leaf [[[[ord::get_db_block] findInst [lindex $chain end]] getFirstOutput] getNet]
  set pins {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  # below the leaf tree
  set flops {}
  while {[llength $pins]} {
    set iterm [lindex $pins 0]
    set pins [lrange $pins 1 end]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops "[$inst getName]/CLK"
    }
    if {![string match BUF* $master]} continue
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins $load
      }
    }
  }
  return $flops
}

# Add (count > 0) or take out delay stages at the end of a row's chain, next to its leaf.
proc change_chain {row count} {
  set block [ord::get_db_block]
  set chain [dict get $::leaf_chains $row]
  set last [$block findInst [lindex $chain end]]
  set leaf [[$last getFirstOutput] getNet]
  if {$count > 0} {
    set number [llength $chain]
    for {set k 0} {$k < $count} {incr k} {
      incr number
      set name clock_leaf_${row}_$number
      while {[$block findInst $name] ne "NULL"} {
        append name _
      }
      set inst [odb::dbInst_create $block $::delay_master $name]
      # A stage taken out in an earlier round leaves its name to a net that stays (the leaf).
      set net_name ${name}_net
      while {[$block findNet $net_name] ne "NULL"} {
        append net_name _
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
      [$last getFirstOutput] disconnect
      [$last getFirstOutput] connect $net
      [$inst getFirstInput] connect $net
      [$inst getFirstOutput] connect $leaf
      $inst setLocation {*}[$last getLocation]
      $inst setPlacementStatus PLACED
      lappend chain $name
      set last $inst
    }
  } else {
    for {set k 0} {$k < -$count && [llength $chain] > 1} {incr k} {
      set last [$block findInst [lindex $chain end]]
      set before [$block findInst [lindex $chain end-1]]
      set inner [[$before getFirstOutput] getNet]
      [$before getFirstOutput] disconnect
      odb::dbInst_destroy $last
      odb::dbNet_destroy $inner
      [$before getFirstOutput] connect $leaf
      set chain [lrange $chain 0 end-1]
    }
  }
  dict set ::leaf_chains $row $chain
}

# Swap one chain buffer between the slow and the fast threshold voltage (a few ps).
proc swap_chain_buffer {row from to} {
  set block [ord::get_db_block]
  foreach name [lreverse [dict get $::leaf_chains $row]] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match *_$from $master]} {
      $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      return 1
    }
  }
  return 0
}

# spine leaves
# Each leaf's flops should be clocked when the slices' flops are, at the slice pins' mean
# arrival plus the slice tree's insertion. Stages are added or taken out until each leaf's
# mean lies within half a stage of that, and then single stages go from LVT to the slower
# RVT or back until it lies within 4 ps.
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set slice_pins [lmap index {0 1 2 3 4 5 6 7} {clock_arrival u_slice$index/clk_core}]
  set insertion [slice_insertion [slice_slew]]
  set target [expr {[mean $slice_pins] + $insertion}]
  set changed 0
  dict for {row chain} $::leaf_chains {
    set leaf_mean [mean [lmap pin [leaf_flops $row] {clock_arrival $pin}]]
    set start [clock_arrival [lindex $chain 0]/A]
    set end [clock_arrival [lindex $chain end]/Y]
    set stage [expr {($end - $start) / [llength $chain]}]
    set error [expr {$target - $leaf_mean}]
    set count [expr {round($error / $stage)}]
    puts [format "Leaf tuning %d, row %d: flops at %.1f ps against %.1f, %d stages of %.1f ps, change %+d" \
      $round $row $leaf_mean $target [llength $chain] $stage $count]
    if {$count != 0} {
      change_chain $row $count
      set changed 1
    } elseif {$error < -4.0} {
      incr changed [swap_chain_buffer $row R L]
    } elseif {$error > 4.0} {
      incr changed [swap_chain_buffer $row L R]
    }
  }
  if {!$changed} break
  detailed_placement
}
if {$changed} {
  estimate_parasitics -placement
}

# constraints on the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair, both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock figures
set slice_pins [lmap index {0 1 2 3 4 5 6 7} {clock_arrival u_slice$index/clk_core}]
set insertion [slice_insertion [slice_slew]]
set flops {}
dict for {row chain} $::leaf_chains {
  set arrivals [lmap pin [leaf_flops $row] {clock_arrival $pin}]
  lappend flops {*}$arrivals
  puts [format "Spine leaf %d: %d flops from %.1f to %.1f ps, %d delay stages" $row [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $chain]]
}
puts [format "Slice clock pins: %.1f to %.1f ps at %.1f ps slew, slice tree %.1f ps, slice flops about %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$slice_pins] [tcl::mathfunc::max {*}$slice_pins] [slice_slew] $insertion \
  [expr {[tcl::mathfunc::min {*}$slice_pins] + $insertion}] [expr {[tcl::mathfunc::max {*}$slice_pins] + $insertion}]]
puts [format "Spine flops: %.1f to %.1f ps" [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]

set reports $::env(REPORTS_DIR)
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
foreach index {0 1 2 3 4 5 6 7} {
  report_arrival -scene slow -digits 1 [get_pins u_slice$index/clk_core] >> $reports/cts_latency.rpt
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/cts_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $reports/cts_timing.rpt
puts [format "Tree timing: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
