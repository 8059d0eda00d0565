# Pin placement by the data flow

# Each pipe sits beside its slice's outer edge. The scheduler, the cell
# builders, clk_core and rst_core_n are at the spine's south end, and the
# register port and the test pins at its north end.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($::dbu)}]
set die_top [expr {[$die yMax] / double($::dbu)}]

# Every pin is snapped onto a track and the die edge, which the placer
# reports once a pin. We place about 1,500 of them, so the notes are muted.
suppress_message PPL 70

# pipe pins, level with the slice pins they feed
for {set index 0} {$index < 8} {incr index} {
  lassign [slice_site $index] x y orient
  set edge_x [expr {$index % 2 == 0 ? 0.0 : $die_right}]
  foreach mterm [$slice_master getMTerms] {
    set box [$mterm getBBox]
    if {[$mterm getSigType] in {POWER GROUND} || [$box xMax] != [$slice_master getWidth]} continue
    set port "s${index}_[$mterm getName]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "slice pin [$mterm getName] on the outer edge has no port $port"
    }
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set pin_y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    place_pin -pin_name $port -layer $layer -location [list $edge_x $pin_y] -force_to_die_boundary
  }
}

# spine ends
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^s[0-7]_} $name]} continue
  if {[regexp {^(clk_core|rst_core_n|gnt|deq)} $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}

# Pins alternate between M5 and M7 across the spine, so that neighbours leave
# on different layers. The clock pin of each end sits in the middle.
proc spread_pins {names clock y} {
  set names [lsort -dictionary [lsearch -all -inline -not -exact $names $clock]]
  set names [linsert $names [expr {[llength $names] / 2}] $clock]
  set step [expr {($::spine_right - $::spine_left - 2.0) / [llength $names]}]
  set k 0
  foreach name $names {
    set x [expr {$::spine_left + 1.0 + ($k + 0.5) * $step}]
    set layer [expr {$k % 2 ? "M7" : "M5"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr k
  }
}
spread_pins $south clk_core 0.0
spread_pins $north clk_reg $die_top
unsuppress_message PPL 70

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
puts "pins: [llength $south] at the south end, [llength $north] at the north end"
