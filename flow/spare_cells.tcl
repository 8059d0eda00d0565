# Spare cell islands
# Each island holds one cell of each kind that a small metal-only change needs, and a tie
# cell that holds every input of the island low. The gates and the tie cell are dont_touch.
# The flop is left free, since a dont_touch flop stops the tree builder. It is clocked by
# clk_core from the start, so it becomes a sink of the tree, takes scan_en like every other
# scan flop and is stitched into a chain with them. The islands are placed after global
# placement, and detailed placement legalizes them with the rest.

set ::spare_kinds {
  inv   INVx1_ASAP7_75t_R     {A}
  buf   BUFx2_ASAP7_75t_R     {A}
  nand2 NAND2x1_ASAP7_75t_R   {A B}
  nor2  NOR2x1_ASAP7_75t_R    {A B}
  aoi21 AOI21x1_ASAP7_75t_R   {A1 A2 B}
  oai21 OAI21x1_ASAP7_75t_R   {A1 A2 B}
  xor2  XOR2x2_ASAP7_75t_R    {A B}
  hold  HB1xp67_ASAP7_75t_R   {A}
  flop  SDFHx1_ASAP7_75t_R    {D}
}

proc spare_islands {points} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set clock_net [[$block findBTerm clk_core] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spare_cells.tcl: no clk_core or scan_en net"
  }

  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set island 0
  set cells 0
  set area 0
  foreach point $points {
    lassign $point x y
    set prefix [format "spare_%02d" $island]

    # tie cell first, the kinds to its east
    set width [$tie_master getWidth]
    foreach {kind master_name pins} $::spare_kinds {
      incr width [[$db findMaster $master_name] getWidth]
    }
    set left [expr {round($x * $dbu) - $width / 2}]
    set bottom [expr {round($y * $dbu)}]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $left $bottom
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set left [expr {$left + [$tie_master getWidth]}]
    incr cells
    set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight]}]

    foreach {kind master_name pins} $::spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare_cells.tcl: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach pin $pins {
        [$inst findITerm $pin] connect $tie_net
      }
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        $inst setDoNotTouch 1
      }
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      set left [expr {$left + [$master getWidth]}]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    $tie_net setDoNotTouch 1
    incr island
  }
  puts [format "Spare cells: %d islands, %d cells, %.1f um2" $island $cells [expr {double($area) / $dbu / $dbu}]]
}
