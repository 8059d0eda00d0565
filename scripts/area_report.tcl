# Cell area and macro area of a routed level, read from its DEF.
# Run by openroad with DEF (the layout), FLOW_HOME and, for the top, SLICE_LEF (the slice's
# abstract) set. Standard cells are split into logic (every cell that is not filler, tap or
# decap), tap cells, and filler and decap cells; macros are the SRAMs or, at the top, the slices.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {width height} {
  global dbu
  expr {double($width) * $height / $dbu / $dbu}
}

array set count {logic 0 tap 0 physical 0 macro 0}
array set area {logic 0.0 tap 0.0 physical 0.0 macro 0.0}
array set macro_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set a [area_um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set kind macro
    set name [$master getName]
    if {![info exists macro_kinds($name)]} {
      set macro_kinds($name) [list 0 $a]
    }
    lset macro_kinds($name) 0 [expr {[lindex $macro_kinds($name) 0] + 1}]
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind physical
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $a}]
}
if {$count(logic) == 0} {
  puts "FAIL  no standard cells in $::env(DEF)"
  exit 1
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [area_um2 [$core dx] [$core dy]]
set die_area [area_um2 [$die dx] [$die dy]]
puts [format "design              %s" [$block getName]]
puts [format "logic cells         %8d  %12.1f um2" $count(logic) $area(logic)]
puts [format "tap cells           %8d  %12.1f um2" $count(tap) $area(tap)]
puts [format "filler and decap    %8d  %12.1f um2" $count(physical) $area(physical)]
foreach name [lsort [array names macro_kinds]] {
  lassign $macro_kinds($name) n a
  puts [format "macro %-22s %3d x %9.1f um2 = %10.1f um2" $name $n $a [expr {$n * $a}]]
}
puts [format "macros              %8d  %12.1f um2" $count(macro) $area(macro)]
puts [format "core                %22.1f um2" $core_area]
puts [format "die                 %22.1f um2" $die_area]
puts [format "cells and macros over the core  %.1f %%" [expr {100.0 * ($area(logic) + $area(macro)) / $core_area}]]
puts [format "cells, taps and macros over the core  %.1f %%" [expr {100.0 * ($area(logic) + $area(tap) + $area(macro)) / $core_area}]]
