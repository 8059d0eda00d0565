# Violations left by the detailed router

# The router can reach a crowded fakeregfile pin through a via just inside the macro, against
# its supply stripes, and it keeps that choice while the neighbours' wires stay. Each round
# takes out the wires of every net with a pin near a violation and routes them again with
# another seed, up to five rounds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set reach [expr {round(0.7 * $dbu)}]

for {set round 1} {$round <= 5} {incr round} {
  set stream [open $drc_report]
  set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]]
  close $stream
  if {![llength $markers]} break

  set nets {}
  foreach {match x1 y1 x2 y2} $markers {
    set low_x [expr {round($x1 * $dbu) - $reach}]
    set low_y [expr {round($y1 * $dbu) - $reach}]
    set high_x [expr {round($x2 * $dbu) + $reach}]
    set high_y [expr {round($y2 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
          dict set nets [$net getName] $net
        }
      }
    }
  }

  puts "Route repair, round $round: [expr {[llength $markers] / 5}] violations, [dict size $nets] nets routed again"
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -or_seed $round -verbose 1
}
