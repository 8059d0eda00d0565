# Top scan chains, stitched by location after global placement

# The top's own flops form four chains on scan_in[67:64] and scan_out[67:64], whose pins
# are at the north end and are timed against clk_core. Chain 0 holds every clk_reg flop,
# between two runs of the clk_core flops nearest the north end, so that it changes domain
# twice, each time behind a lockup latch, and both its ends stay in clk_core. The other
# clk_core flops are dealt out in turn to the other three chains. A chain runs south
# through the west half of its flops and back north through the east half. SDFH has only
# QN, so every stage inverts.

source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set first_bit 64
set chain_count 4

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  error "scan flop [$inst getName] has no clock port"
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_port $inst]]
}
set flop_count [llength $flops]
set clocks [lsort -unique [lmap flop $flops {lindex $flop 3}]]
if {$clocks ne {clk_core clk_reg}} {
  error "scan flops on clocks $clocks, expected clk_core and clk_reg"
}

# The RTL ties scan_out[67:64] low. The tie cell goes once nothing else reads it.
proc remove_unread {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} return
    set upstream NULL
    if {[string match BUF* $master]} {
      set upstream [[$inst getFirstInput] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_out\[[expr {$first_bit + $k}]\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    # The flow's buffer removal can leave the port's name on the constant net that it
    # shared with the slices' tied pins, and a net named like a port that it does not reach
    # joins them again in the netlist that sign-off writes from the DEF.
    if {[$net getName] eq [$bterm getName]} {
      $net rename "[string map {[ _ ] {}} [$bterm getName]]_constant"
    }
    remove_unread $net
  }
}

# chain lengths, balanced within one flop
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
}

# south and back north: west half descending, east half ascending
proc down_and_up {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# chain 0: northernmost clk_core flops, every clk_reg flop, and more clk_core flops
set reg_flops [lsort -integer -index 1 [lsearch -all -inline -index 3 $flops clk_reg]]
set core_flops [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 3 $flops clk_core]]
set reg_count [llength $reg_flops]
set first_length [lindex $lengths 0]
if {$reg_count + 2 > $first_length} {
  error "$reg_count clk_reg flops do not fit in one chain of $first_length"
}
set north_core [lrange $core_flops 0 [expr {$first_length - $reg_count - 1}]]
set lead [expr {[llength $north_core] / 2}]
set chains [list [concat [lsort -integer -index 1 [lrange $north_core 0 [expr {$lead - 1}]]] \
  $reg_flops [down_and_up [lrange $north_core $lead end]]]]

# chains 1 to 3: the rest dealt out in turn from north to south, so that every chain
# reaches down the spine and both its ends stay at the north end
set rest [lrange $core_flops [llength $north_core] end]
set dealt {}
set turn 0
foreach flop $rest {
  dict lappend dealt [expr {1 + $turn % ($chain_count - 1)}] $flop
  incr turn
}
for {set k 1} {$k < $chain_count} {incr k} {
  lappend chains [down_and_up [dict get $dealt $k]]
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a
# port with no second stage behind it. Such a flop swaps places with the one before it.
set ordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match *stage1* [[lindex $last 0] getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  lappend ordered $chain
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set bit [expr {$first_bit + $k}]
  set previous [port_net "scan_in\[$bit\]"]
  set previous_flop {}
  foreach entry [lindex $ordered $k] {
    lassign $entry inst x y clock
    # lockup latch
    # A latch open while the launching clock is low holds the last bit of that domain
    # for the first capture edge of the next one, since both clocks shift in phase.
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $clock} {
      set launch [lindex $previous_flop 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${bit}_$latches"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      lassign [$launch getLocation] launch_x launch_y
      $latch setLocation [expr {($launch_x + $x) / 2}] [expr {($launch_y + $y) / 2}]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_flop $entry
  }
  [$block findBTerm "scan_out\[$bit\]"] connect $previous
  set last_name [[lindex [lindex $ordered $k] end 0] getName]
  puts "Scan chain $bit: [llength [lindex $ordered $k]] flops, last $last_name"
}
global_connect
puts "Scan chains: $flop_count flops in $chain_count chains, $latches lockup latches"

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] pipe_buffers.tcl]
