# Pass-through pipe inputs: slower port buffers where hold is thin

# A pipe input reaches its slice through one port buffer. Its window between the slice's
# setup and hold is a few ps wide, and the global routes' estimate put it off by more than
# that, so the repair there could not settle it. On the extracted routes, a port buffer
# whose path holds less than 8 ps at the fast corner, with at least 12 ps of setup at the
# slow one, goes from LVT to the slower RVT of the same size, which has the same layout
# and needs no routing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set parasitics $::env(RESULTS_DIR)/5_2_route_trim.spef
write_spef $parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}

set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^s[0-7]_enq_} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+)_L$} $master -> base]} continue
    set output [get_pins [$inst getName]/Y]
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    if {$hold < 8.0 && $setup > 12.0} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_R]
      incr swapped
    }
  }
}
puts "Hold trim: $swapped pipe port buffers now RVT"
