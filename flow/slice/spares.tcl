# Spare islands of the slice
# Forty islands on a grid of four columns and ten rows over the logic region, which runs from
# the core's west edge to the pin keep-out of the inner macro column. The grid pitch of
# about 14.6 um puts every logic cell within 14.6 um (7.3 um each way) of an island.

source [file join [file dirname [info script]] .. spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_keepout 2.16
set columns 4
set rows 10

set macro_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_left [expr {min($macro_left, [[$inst getBBox] xMin])}]
  }
}
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {$macro_left / double($dbu) - $pin_keepout}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {$west + ($column + 0.5) * ($east - $west) / $columns}] \
      [expr {$south + ($row + 0.5) * ($north - $south) / $rows}]]
  }
}
puts [format "Spare grid: x %.2f to %.2f um, y %.2f to %.2f um, pitch %.2f by %.2f um" $west $east $south $north \
  [expr {($east - $west) / $columns}] [expr {($north - $south) / $rows}]]
spare_islands $points
