# Metal-only ECO of the routed slice on its spare cells
# The change list (ECO_CHANGES) gives the new logic gate by gate, in the kinds that the spare
# islands hold, and the existing pins that move onto new nets. Each gate takes the nearest
# free spare of its kind to the pins that it joins. Only the nets whose connections change
# are routed again, on M2 to M4, with every other net held, so that the M5 and M6 wiring and
# every cell stay as they are.
#
# Change list lines:
#   NAME KIND INPUT...   a gate of KIND on a spare; its output is the new net eco_NAME
#                        (for KIND flop, the flop's own QN net, which stays on its chain)
#   connect INST/PIN NAME  moves an existing input pin onto NAME's net
# An INPUT is a NAME, a pin INST/PIN (the net on it in the base layout) or an input port.

foreach name {SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR SLICE_SDC_FILE ECO_START ECO_CHANGES ECO_RESULTS ECO_REPORT
              ECO_FROZEN_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# the base, for the check at the end
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# change list
set gate_pins {
  inv {A} buf {A} nand2 {A B} nor2 {A B} aoi21 {A1 A2 B} oai21 {A1 A2 B} xor2 {A B} hold {A} flop {D}
}
set gates {}
set connects {}
set channel [open $::env(ECO_CHANGES)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  if {[lindex $words 0] eq "connect"} {
    if {[llength $words] != 3} {
      error "eco.tcl: line $line_number: connect takes a pin and a name"
    }
    lappend connects [lrange $words 1 2]
    continue
  }
  set inputs [lassign $words name kind]
  if {![dict exists $gate_pins $kind]} {
    error "eco.tcl: line $line_number: no spare kind $kind"
  }
  if {[llength $inputs] != [llength [dict get $gate_pins $kind]]} {
    error "eco.tcl: line $line_number: $kind takes [llength [dict get $gate_pins $kind]] inputs"
  }
  if {[dict exists $gates $name]} {
    error "eco.tcl: line $line_number: $name is given twice"
  }
  dict set gates $name [list $kind $inputs]
}
close $channel

# references to the base layout
proc find_pin {reference} {
  set block [ord::get_db_block]
  set cut [string last / $reference]
  set inst_name [string range $reference 0 [expr {$cut - 1}]]
  set pin [string range $reference [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco.tcl: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco.tcl: $inst_name has no pin $pin"
  }
  return $iterm
}

proc base_net {reference} {
  set block [ord::get_db_block]
  if {[string first / $reference] < 0} {
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} {
      error "eco.tcl: $reference is no name, pin or port"
    }
    return [$bterm getNet]
  }
  set net [[find_pin $reference] getNet]
  if {$net eq "NULL"} {
    error "eco.tcl: $reference is on no net"
  }
  return $net
}

# metal layers that a net's wiring uses, vias counted on both of their metals
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
    } elseif {[$decoder getLayer] ne "NULL"} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc on_frozen_layers {net} {
  set found {}
  foreach layer [wire_layers $net] {
    if {$layer in $::env(ECO_FROZEN_LAYERS)} {
      lappend found $layer
    }
  }
  return $found
}

proc pin_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_point $driver]
  }
  set bbox [[lindex [$net getBTerms] 0] getBBox]
  return [list [$bbox xMin] [$bbox yMin]]
}

# Where each gate should stand: the middle of the existing pins that it joins, and of the new
# gates that it joins, repeated until the places settle.
set anchors [dict create]
set neighbours [dict create]
dict for {name gate} $gates {
  dict set anchors $name {}
  dict set neighbours $name {}
}
dict for {name gate} $gates {
  foreach input [lindex $gate 1] {
    if {[dict exists $gates $input]} {
      dict lappend neighbours $name $input
      dict lappend neighbours $input $name
    } else {
      dict lappend anchors $name [driver_point [base_net $input]]
    }
  }
}
foreach connect $connects {
  lassign $connect pin name
  if {![dict exists $gates $name]} {
    error "eco.tcl: connect $pin names no gate $name"
  }
  dict lappend anchors $name [pin_point [find_pin $pin]]
}
set place [dict create]
dict for {name points} $anchors {
  if {[llength $points]} {
    set sx 0; set sy 0
    foreach point $points { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
    dict set place $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  dict for {name points} $anchors {
    set all $points
    foreach other [dict get $neighbours $name] {
      if {[dict exists $place $other]} { lappend all [dict get $place $other] }
    }
    if {![llength $all]} continue
    set sx 0; set sy 0
    foreach point $all { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
    dict set place $name [list [expr {$sx / [llength $all]}] [expr {$sy / [llength $all]}]]
  }
}

# free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] && $kind ne "tie"} {
    dict lappend free $kind $inst
  }
}

# Each gate in the order of the list takes the nearest free spare of its kind. The flop's
# chain net gains pins and keeps its wiring, so only flops whose chain link stays off the
# frozen layers are taken.
set chosen [dict create]
dict for {name gate} $gates {
  set kind [lindex $gate 0]
  if {![dict exists $place $name]} {
    error "eco.tcl: $name joins no existing pin"
  }
  lassign [dict get $place $name] x y
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    if {$kind eq "flop" && [llength [on_frozen_layers [[$inst findITerm QN] getNet]]]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco.tcl: no free spare $kind for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set chosen $name $best
  puts $report [format "%-18s %-6s %-16s at %7.2f %7.2f um, %6.2f um from the middle of its pins" $name $kind \
    [$best getName] {*}[lmap v [$best getLocation] {expr {$v / double($dbu)}}] [expr {$best_distance / double($dbu)}]]
}

# new nets, then the gates' inputs, then the moved pins
# The incremental global route follows the edits from here on.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
# Tie nets are dont_touch: the hold is lifted while they are rewired and routed.
# A net that loses a pin is routed anew. One that only gains pins keeps its wiring, and the
# router joins the new pins to it, so that its M5 and M6 wires stay.
set ::changed [dict create]
set ::lost [dict create]
set ::held {}
proc touch {net {way gained}} {
  dict set ::changed [$net getName] $net
  if {$way eq "lost"} {
    dict set ::lost [$net getName] $net
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held $net
  }
}
set new_net [dict create]
dict for {name gate} $gates {
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  if {[lindex $gate 0] eq "flop"} {
    set net [[$inst findITerm QN] getNet]
    touch $net
  } else {
    set net [odb::dbNet_create $block eco_$name]
    [$inst getFirstOutput] connect $net
    touch $net lost
  }
  dict set new_net $name $net
}
dict for {name gate} $gates {
  lassign $gate kind inputs
  set inst [dict get $chosen $name]
  foreach pin [dict get $gate_pins $kind] input $inputs {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet] lost
    $iterm disconnect
    if {[dict exists $new_net $input]} {
      set net [dict get $new_net $input]
    } else {
      set net [base_net $input]
    }
    $iterm connect $net
    touch $net
  }
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach connect $connects {
  lassign $connect pin name
  set iterm [find_pin $pin]
  touch [$iterm getNet] lost
  $iterm disconnect
  $iterm connect [dict get $new_net $name]
}

# Tie nets keep their other spares, so each tie cell keeps a load.
dict for {net_name net} $::changed {
  if {[$net getITermCount] < 2 && [$net getBTermCount] == 0} {
    error "eco.tcl: net $net_name is left with no load"
  }
}

# route the changed nets alone
# Every changed net is routed below the frozen layers, so none may have wires on them.
dict for {name net} $::changed {
  if {[llength [set layers [on_frozen_layers $net]]]} {
    error "eco.tcl: $name changes and has wires on $layers: name a net of the same function below them"
  }
}
puts $report "changed nets [dict size $::changed]: [join [lsort [dict keys $::changed]] { }]"
puts $report "routed anew [dict size $::lost]: [join [lsort [dict keys $::lost]] { }]"
dict for {name net} $::lost {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $::held {
  $net setDoNotTouch 1
}
set_net_routing -layers M2-M4 [get_nets [dict keys $::changed]]
write_db $::env(ECO_RESULTS)/eco_edit.odb
foreach net $::held {
  $net setDoNotTouch 0
}

# Every other net is held as special wiring of the same shapes, which the router never moves.
# This session's database serves the route alone: the changed nets' wiring goes back into the
# edited database in a session of its own (eco_merge.tcl).
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $::changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# every cell where it was, of the same master
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    error "eco.tcl: cell $name was added"
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts $report "moved or resized: $name"
    incr moved
  }
}
if {[dict size $base_cells] != [llength [$block getInsts]] || $moved} {
  error "eco.tcl: cells removed, moved or resized ($moved)"
}
close $report

# the changed nets' wiring, path by path
set codes {}
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set codes [set odb::dbWireDecoder_$op] $op
}
set dump [open $::env(ECO_RESULTS)/eco_wires.tcl w]
set decoder [odb::dbWireDecoder]
dict for {name net} $::changed {
  set ops {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco.tcl: $name was not routed"
  }
  $decoder begin $wire
  while {[set op [dict get $codes [$decoder next]]] ne "END_DECODE"} {
    switch $op {
      PATH { lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]] }
      POINT { lappend ops [list POINT {*}[$decoder getPoint]] }
      POINT_EXT { lappend ops [list POINT_EXT {*}[$decoder getPoint_ext]] }
      TECH_VIA { lappend ops [list TECH_VIA [[$decoder getTechVia] getName]] }
      RECT { lappend ops [list RECT {*}[$decoder getRect]] }
      ITERM - BTERM - RULE {}
      default { error "eco.tcl: $name has a wire part $op that the merge does not take" }
    }
  }
  puts $dump [list eco_wire $name $ops]
}
close $dump
