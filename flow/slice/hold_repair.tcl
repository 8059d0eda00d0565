# Timing repair with two hold targets
# Sourced after the clock tree (clock_repair.tcl) and before global routing (PRE_GLOBAL_ROUTE_TCL),
# where it takes the place of the flow's repair_timing_helper for that stage's repair.
#
# Every endpoint is repaired to HOLD_SLACK_MARGIN except the scan inputs fed by another scan
# flop (the chain links), which are repaired to SCAN_HOLD_SLACK_MARGIN. The links' target is
# derived in the specification (section Hold repair targets) from their measured loss
# between the estimate and the extracted layout (hold_loss.tcl) plus what flat timing costs
# inside a block. The chain heads, fed from the scan_in ports over long wires, keep the full
# target. Setup is repaired first, as the flow does.

# source of a scan input, through port, hold and repair buffers and inverters
proc scan_source {net} {
  while {1} {
    if {[$net getBTermCount] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "hold_repair.tcl: [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return $master
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
}

proc scan_link_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match SDFH* [scan_source [[$inst findITerm SI] getNet]]]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  if {![llength $pins]} {
    error "hold_repair.tcl: no scan chain link found"
  }
  return $pins
}

# Enqueue inputs: hold delay on the short branches alone
# An enqueue input leaves its port buffer for the registers that take it as it is (the packet
# fields and group bits) and for the long logic of the ready decision and the copy count.
# The flow's hold repair pads the stem that both share, which delays the long paths too, in
# the slice and, through the slice's timing view, at the top. Here each input's loads that
# miss the hold target, and have the setup slack to spare, get a chain of delay buffers of
# their own before the flow's repair runs; the long branches keep the port buffer alone.
proc repair_branch_hold {pattern margin} {
  set block [ord::get_db_block]
  set inputs 0
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    # the loads behind the port buffer
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          }
        }
      } else {
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    set short {}
    foreach pin $loads {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold < $margin && $setup > 3.0 * ($margin - $hold) + 30.0} {
        lappend short $pin
      }
    }
    if {![llength $short]} continue
    incr inputs
    for {set round 0} {$round < 6} {incr round} {
      set worst [tcl::mathfunc::min {*}[lmap pin $short {get_property $pin slack_min}]]
      if {$worst >= $margin} break
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $short -buffer_name branch_hold -net_name branch_hold
      incr added
      estimate_parasitics -placement
    }
  }
  puts "Branch hold: $added delay buffers on the short branches of $inputs inputs matching $pattern"
}

proc repair_timing_split {} {
  foreach name {HOLD_SLACK_MARGIN SCAN_HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN} {
    if {![info exists ::env($name)]} {
      error "hold_repair.tcl: $name is not set"
    }
  }
  if {$::env(SCAN_HOLD_SLACK_MARGIN) > $::env(HOLD_SLACK_MARGIN)} {
    error "hold_repair.tcl: the scan inputs' hold target is above the others'"
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

  # The enqueue inputs' short branches first, then every endpoint but the chain links, to the
  # full target.
  repair_branch_hold enq_* $::env(HOLD_SLACK_MARGIN)
  set links [scan_link_pins]
  set_false_path -hold -to $links
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_path_exceptions -hold -to $links

  # Then the links: every other endpoint already holds the higher target, so only links under
  # this one are repaired.
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
  puts [format "Hold repair: %d scan chain links to %s ps, every other endpoint to %s ps; hold WNS %.1f ps" \
    [llength $links] $::env(SCAN_HOLD_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) [worst_slack -min]]
}

# The global-route stage calls the flow's helper; it gets the split repair.
proc repair_timing_helper {args} {
  repair_timing_split
}
