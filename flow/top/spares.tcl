# Spare islands of the top
# Eight islands down the middle of the spine, one in each eighth of the core height, so that
# every spine cell is within about 57 um (39 um along the spine and 18 um across it) of an
# island.

source [file join [file dirname [info script]] .. spare_cells.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set islands 8
set middle [expr {($::spine_left + $::spine_right) / 2}]
set points {}
for {set island 0} {$island < $islands} {incr island} {
  lappend points [list $middle [expr {$::core_bottom + ($island + 0.5) * ($::core_top - $::core_bottom) / $islands}]]
}
puts [format "Spare column: x %.2f um, y %.2f to %.2f um, pitch %.2f um" $middle $::core_bottom $::core_top \
  [expr {($::core_top - $::core_bottom) / $islands}]]
spare_islands $points
