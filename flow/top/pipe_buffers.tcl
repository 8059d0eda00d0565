# Pipe port buffers into the outer strips, level with their pins

# Global placement treats the narrow strips beside the slices as nearly full
# and pushes these buffers into the channels or over the slices, so we put
# each one back beside its pin before legalization.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^s([0-7])_} [$bterm getName] -> index]} continue
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {$index % 2 == 0} {
      set x [expr {round($::core_left * $::dbu)}]
    } else {
      set x [expr {round($::core_right * $::dbu) - [$master getWidth]}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$master getHeight]) / 2}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "moved $moved pipe port buffers beside their pins"
