# Slice pins
# The outer (east) edge carries enqueue and release on M6, which cross the macro columns to
# the logic. Everything else is on the spine (west) edge on M4: grants and descriptor lanes
# in the south half, towards the spine's south end, register, BIST and scan in the north half,
# and the clock at mid-height.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set edge_margin 2.0
set clock_gap 2.0

proc bus_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc spread_pins {names x layer size low high} {
  set count [llength $names]
  set step [expr {($high - $low) / max($count, 1)}]
  set y [expr {$low + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# outer edge
set east_pins [bus_pins {enq_valid enq_ready enq_data* rel_valid rel_ptr*}]
spread_pins $east_pins $die_width M6 {0.4 0.032} $edge_margin [expr {$die_height - $edge_margin}]

# spine edge, south half
set middle [expr {$die_height / 2}]
set south_pins [bus_pins {deq_desc* deq_valid gnt_credit gnt_queue* gnt_valid* slot_phase slice_id* rst_n}]
spread_pins $south_pins 0 M4 {0.4 0.024} $edge_margin [expr {$middle - $clock_gap}]

# clock
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle] -pin_size {0.4 0.024} -force_to_die_boundary

# spine edge, north half
set north_pins [bus_pins {init_done reg_ack reg_rdata* reg_req reg_write reg_addr* reg_wdata* bist_* scan_*}]
spread_pins $north_pins 0 M4 {0.4 0.024} [expr {$middle + $clock_gap}] [expr {$die_height - $edge_margin}]

# every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
