# Macro legality: each macro placed inside the core, on the site grid, unrotated and clear of
# every other macro

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
set faults {}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend faults "$name is off the site grid"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "$name is turned [$inst getOrient], so its pins do not face the logic"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "Macro fault: $fault"
  }
  error "macro_check.tcl: [llength $faults] macro faults"
}
puts "Macros: [llength $macros] legal"
