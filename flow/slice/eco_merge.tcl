# Wiring of the ECO's changed nets into the edited slice
# The edited database (eco_edit.odb) holds every other net's wiring as it was in the base.
# The changed nets take the wiring that the route gave them (eco_wires.tcl, written by eco.tcl).

foreach name {ECO_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_merge.tcl: $name is not set"
  }
}

read_db $::env(ECO_RESULTS)/eco_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc eco_wire {name ops} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_merge.tcl: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set values [lassign $op kind]
    switch $kind {
      PATH {
        lassign $values layer type
        $encoder newPath [$::tech findLayer $layer] $type
      }
      POINT { $encoder addPoint {*}$values }
      POINT_EXT { $encoder addPoint {*}$values }
      TECH_VIA { $encoder addTechVia [$::tech findVia [lindex $values 0]] }
      RECT { $encoder addRect {*}$values }
      default { error "eco_merge.tcl: $name: no wire part $kind" }
    }
  }
  $encoder end
  incr ::merged
}

set merged 0
source $::env(ECO_RESULTS)/eco_wires.tcl
puts "ECO merge: wiring of $merged changed nets"
write_db $::env(ECO_RESULTS)/6_1_fill.odb
