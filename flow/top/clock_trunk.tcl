# Own clock trunk of clk_core, ahead of the tree builder

# The trunk climbs the spine from the clock pin at the south end to the middle of the four
# slice rows and splits there, then again for each row, so that every slice clock pin has
# the same seven buffers and about the same wire, the top row's too. The spine's flops hang
# on one leaf net per row behind a chain of delay buffers, which clock_repair.tcl tunes to
# the slices' own insertion. The tree builder then works only below those leaves and on
# clk_reg.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# The platform's clock wire (51 ohm/um) averages all layers. The trunk and the leaf trees
# run on M4 to M6, so their wires are estimated as M5.
set_wire_rc -clock -layer M5

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set spine_middle [expr {($::spine_left + $::spine_right) / 2}]

proc micron {value} {
  expr {round($value * $::dbu)}
}

# A buffer at x, y (um) driven by net input; returns its output net.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clock_$name]
  set output [odb::dbNet_create $block clock_${name}_net]
  $output setSigType CLOCK
  [$inst getFirstInput] connect $input
  [$inst getFirstOutput] connect $output
  $inst setLocation [expr {[micron $x] - [$master getWidth] / 2}] [micron $y]
  $inst setPlacementStatus PLACED
  return $output
}

# The trunk's own buffers are put on a free site of their row and fixed there, and the
# legalizer moves the spine's cells around them. Left to it, the middle buffer went 88 um
# east into a channel, out of the crowded register bus region, and its wires with it.
proc fix_on_row {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x + $width < [$box xMin] || $x > [$box xMax]} continue
    set site [$row getSpacing]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    for {set step 0} {$step < 40} {incr step} {
      set low [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      if {$low < [$box xMin] || $low + $width > [$box xMax]} continue
      set free 1
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
        set bbox [$other getBBox]
        if {[$bbox xMin] < $low + $width && [$bbox xMax] > $low && [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $low [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site on a row for [$inst getName]"
}

# sinks off the clock port
set root [[$block findBTerm clk_core] getNet]
set slice_pins {}
set flop_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
  $iterm disconnect
}
if {[llength $slice_pins] != 8} {
  error "clk_core reaches [llength $slice_pins] slice clock pins, expected 8"
}

# rows: the height of their slice clock pins
set rows {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found x y
  regexp {u_slice(\d)$} [[$iterm getInst] getName] -> index
  dict set rows [expr {$index / 2}] [expr {$y / double($::dbu)}]
}
set row_y [lmap row {0 1 2 3} {dict get $rows $row}]
set middle_y [expr {([lindex $row_y 0] + [lindex $row_y 3]) / 2}]

# trunk, three equal steps from the clock pin to the middle
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
set net [clock_buffer trunk_0 $trunk_master $pin_x $::core_bottom $root]
for {set step 1} {$step < 3} {incr step} {
  set net [clock_buffer trunk_$step $trunk_master $spine_middle [expr {$middle_y * $step / 3}] $net]
}
set middle [clock_buffer middle $trunk_master $spine_middle $middle_y $net]

# branches and row nodes
set row_nets {}
foreach {side first} {south 0 north 2} {
  set branch_y [expr {([lindex $row_y $first] + [lindex $row_y [expr {$first + 1}]]) / 2}]
  set branch [clock_buffer $side $trunk_master $spine_middle $branch_y $middle]
  foreach row [list $first [expr {$first + 1}]] {
    dict set row_nets $row [clock_buffer row_$row $trunk_master $spine_middle [lindex $row_y $row] $branch]
  }
}

# one buffer beside each slice clock pin
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  regexp {u_slice(\d)$} [$inst getName] -> index
  set row [expr {$index / 2}]
  set x [expr {$index % 2 ? $::spine_right - 1.0 : $::spine_left + 1.0}]
  $iterm connect [clock_buffer slice_$index $trunk_master $x [lindex $row_y $row] [dict get $row_nets $row]]
}

foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk_\d|middle|south|north|row_\d|slice_\d)$} [$inst getName]]} {
    fix_on_row $inst
  }
}

# The slice tree's insertion at a given slew on its clock pin (ps), midway between the early
# and late clock tree paths of the slice's slow view
proc slice_insertion {slew} {
  set files [lsearch -all -inline -glob $::env(SLOW_LIB_FILES) */qm_slice_*.lib]
  if {[llength $files] != 1} {
    error "no single slow view of the slice among the slow libraries"
  }
  set stream [open [lindex $files 0]]
  set text [read $stream]
  close $stream
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "the slice's slow view has no $kind clock tree path"
    }
    set values [split $values ,]
    set index {0}
    if {$template ne "scalar"} {
      regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> index
      set index [split $index ,]
    }
    set time [lindex $values end]
    for {set k 1} {$k < [llength $index]} {incr k} {
      if {$slew <= [lindex $index $k]} {
        set low [lindex $index [expr {$k - 1}]]
        set share [expr {($slew - $low) / double([lindex $index $k] - $low)}]
        set time [expr {[lindex $values [expr {$k - 1}]] + $share * ([lindex $values $k] - [lindex $values [expr {$k - 1}]])}]
        break
      }
    }
    lappend times $time
  }
  if {[lindex $times 1] <= 0} {
    error "the slice's slow view has no clock tree insertion, so it was written before the slice's tree"
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# spine leaves
# Each clk_core flop goes to the leaf of the nearest row. The chain starts with the number of
# stages that the slice tree's insertion asks for at an estimate of 25 ps a stage, less
# about 40 ps for the leaf tree below it.
set stages [expr {max(1, round(([slice_insertion 40.0] - 40.0) / 25.0))}]
set groups {}
foreach iterm $flop_pins {
  lassign [[$iterm getInst] getLocation] x y
  set y [expr {$y / double($::dbu)}]
  set nearest 0
  for {set row 1} {$row < 4} {incr row} {
    if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $nearest])} {
      set nearest $row
    }
  }
  dict lappend groups $nearest $iterm
}

set ::leaf_chains {}
set leaf_nets {}
dict for {row iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($::dbu)}]
    set sum_y [expr {$sum_y + $y / double($::dbu)}]
  }
  set to_x [expr {$sum_x / [llength $iterms]}]
  set to_y [expr {$sum_y / [llength $iterms]}]
  set from_y [lindex $row_y $row]
  set net [dict get $row_nets $row]
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set x [expr {$spine_middle + ($to_x - $spine_middle) * $share}]
    set y [expr {$from_y + ($to_y - $from_y) * $share}]
    set net [clock_buffer leaf_${row}_$stage $::delay_master $x $y $net]
    lappend chain clock_leaf_${row}_$stage
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set ::leaf_chains $row $chain
  lappend leaf_nets [$net getName]
  puts [format "Spine leaf %d: %d flops, %d delay stages, from %.1f um to about %.1f um" \
    $row [llength $iterms] $stages $from_y $to_y]
}

# the tree builder, below the leaves and on clk_reg alone
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list BUFx12f_ASAP7_75t_L \
  -clk_nets [concat $leaf_nets [[[$block findBTerm clk_reg] getNet] getName]]]
puts "Clock trunk: 8 slice pins at [join [lmap y $row_y {format %.1f $y}] {, }] um, slice tree [format %.1f [slice_insertion 40.0]] ps at 40 ps slew"
