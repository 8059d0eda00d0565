# Macro columns along the outer (east) edge
# Three columns, pins (west edge, M4) facing the logic. The outer column holds the 256x64
# pool and count memories, the middle one three link banks, and the inner one the last link
# bank and the two-port memories that the dequeue reads first. Each column is centred in the
# core height, its macros stacked two M4 tracks apart. Positions follow from the macro sizes and
# the channel and halo widths below.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# widths in um
set halo 1.08
set channel 5.4
set pin_keepout 2.16
set site_width 0.054
set pin_pitch 0.048

# The lowest pins of an SRAM lie 0.048 um above its edge, and the M4 obstruction of the SRAM
# below needs 0.072 um to their wires (wide-metal spacing), so stacked macros keep a gap.
set stack_gap 0.096

set columns {
  {*u_pool0* *u_pool1* *u_counts*}
  {*u_link0* *u_link1* *u_link2*}
  {*u_link3* *u_qstate0* *u_qstate1* *u_remain*}
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set placed 0
set right [expr {[$core xMax] / double($dbu) - $halo}]
foreach column $columns {
  set insts [lmap pattern $column {find_macro $pattern}]
  set column_width 0.0
  set column_height 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
    set column_height [expr {$column_height + [$master getHeight] / double($dbu)}]
  }
  set column_height [expr {$column_height + ([llength $insts] - 1) * $stack_gap}]

  set x [snap_down [expr {$right - $column_width}] $site_width]
  set core_low [expr {[$core yMin] / double($dbu)}]
  set core_high [expr {[$core yMax] / double($dbu)}]
  set y [snap_down [expr {($core_low + $core_high - $column_height) / 2}] $pin_pitch]
  if {$y < $core_low + $halo || $y + $column_height > $core_high - $halo} {
    error "macros.tcl: column [lindex $column 0] does not fit the core height"
  }

  # Global placement stays out of a band in front of the pins, so that they keep routing
  # access. The band is soft: taps and, later, hold buffers may stand in it.
  set band_low [expr {round(($y - $halo) * $dbu)}]
  set band_high [expr {round(($y + $column_height + $halo) * $dbu)}]
  set band [odb::dbBlockage_create $block [expr {round(($x - $pin_keepout) * $dbu)}] $band_low [expr {round($x * $dbu)}] $band_high]
  $band setSoft

  foreach inst $insts {
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
    incr placed
  }
  set right [expr {$x - $channel}]
}

set macro_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]]
if {$placed != $macro_count} {
  error "macros.tcl: placed $placed of $macro_count macros"
}
puts "Macros: $placed placed in [llength $columns] columns, logic west of [format %.2f [expr {$right + $channel}]] um"
