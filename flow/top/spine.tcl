# Spine regions

# The grant capture and credit registers and the lane registers sit at the
# south end beside the scheduler and cell builder pins, the clk_reg side of
# the register port and the BIST status at the north end beside theirs. The
# core side of the register port drives the register bus of all eight slices
# and gathers their read data, so it sits halfway up the spine. Each row's copy
# of the core reset sits level with its row. The regions are inclusive, so
# repeaters and other spine cells may share them.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set end_depth 30.0

proc spine_region {name bottom top patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($::spine_left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($::spine_right * $::dbu)}] [expr {round($top * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "spine region $name holds no cell of $patterns"
  }
  puts "spine region $name: $members cells, [format %.1f $bottom] to [format %.1f $top] um"
}

spine_region south_end $::core_bottom [expr {$::core_bottom + $end_depth}] \
  {u_grant_steer.* u_lane?.* u_core_reset.u_sync.* u_core_reset.south_reset_q*}
spine_region north_end [expr {$::core_top - $end_depth}] $::core_top \
  {u_reg_port.* u_reg_reset.* u_spine_regs.* u_core_reset.north_reset_q*}

set middle [expr {($::core_bottom + $::core_top) / 2}]
spine_region register_bus [expr {$middle - $end_depth}] [expr {$middle + $end_depth}] {u_reg_master.*}

for {set row 0} {$row < 4} {incr row} {
  set middle [expr {[lindex [slice_site [expr {2 * $row}]] 1] + $::slice_height / 2}]
  spine_region row_reset_$row [expr {$middle - 10.0}] [expr {$middle + 10.0}] \
    [list "u_core_reset.row_reset_q\\\[$row\\\]*"]
}
