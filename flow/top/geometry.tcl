# Slice sites of the top: four rows of mirrored pairs about the spine

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_master [[ord::get_db] findMaster qm_slice]
if {$slice_master eq "NULL"} {
  error "no qm_slice abstract is loaded"
}

set ::slice_width [expr {[$slice_master getWidth] / double($::dbu)}]
set ::slice_height [expr {[$slice_master getHeight] / double($::dbu)}]
set ::core_left [expr {[$core xMin] / double($::dbu)}]
set ::core_right [expr {[$core xMax] / double($::dbu)}]
set ::core_bottom [expr {[$core yMin] / double($::dbu)}]
set ::core_top [expr {[$core yMax] / double($::dbu)}]
set ::pin_strip $::env(TOP_PIN_STRIP)
set ::spine_left [expr {$::core_left + $::pin_strip + $::slice_width}]
set ::spine_right [expr {$::core_right - $::pin_strip - $::slice_width}]
set ::channel [expr {($::core_top - $::core_bottom - 4 * $::slice_height) / 3}]

# Slice 2r is the west slice of row r, mirrored so that its outer edge faces
# west, and slice 2r+1 the east one. Row 0 is the south row.
proc slice_site {index} {
  set row [expr {$index / 2}]
  set y [expr {$::core_bottom + $row * ($::slice_height + $::channel)}]
  if {$index % 2 == 0} {
    return [list [expr {$::core_left + $::pin_strip}] $y MY]
  }
  return [list $::spine_right $y R0]
}
