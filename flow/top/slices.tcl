# Slice placement

source [file join [file dirname [info script]] geometry.tcl]

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "qm_slice"} continue
  if {![regexp {u_slice(\d)$} [$inst getName] -> index]} {
    error "slice instance [$inst getName] has no index"
  }
  lassign [slice_site $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 8} {
  error "found $placed slices, expected 8"
}
puts "placed 8 slices, spine [format %.3f [expr {$spine_right - $spine_left}]] um wide, channels [format %.3f $channel] um"
