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

# Slices stand on a grid of 0.192 um, which puts their M4 and M6 pins on
# tracks (outline.tcl), from the first grid line in the core up.
set grid 0.192
set ::first_row [expr {ceil($::core_bottom / $grid - 1e-6) * $grid}]
set ::row_pitch [expr {floor(($::core_top - $::first_row - $::slice_height) / 3 / $grid + 1e-6) * $grid}]
set ::channel [expr {$::row_pitch - $::slice_height}]

# Slice 2r is the west slice of row r, mirrored so that its outer edge faces
# west, and slice 2r+1 the east one. Row 0 is the south row.
proc slice_site {index} {
  set row [expr {$index / 2}]
  set y [expr {$::first_row + $row * $::row_pitch}]
  if {$index % 2 == 0} {
    return [list [expr {$::core_left + $::pin_strip}] $y MY]
  }
  return [list $::spine_right $y R0]
}
