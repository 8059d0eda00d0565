# Summary of the flat sessions: slack by mode and corner, worst by crossing
# usage: tclsh summary.tcl BUILD MODES CORNERS SESSIONS UNANNOTATED_LIST SLICES

lassign $argv build modes corners sessions unannotated_list slices

# The drivers that may lack parasitics, by name, each slice entry once for every slice copy.
# An entry with a * names a group of open outputs (the spare gates') by pattern: a match may
# lack parasitics only with no load, and need not lack them.
set allowed {}
set open_patterns {}
set channel [open $unannotated_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line level pin
  switch -- $level {
    slice { set names [lmap slice $slices { string cat $slice/ $pin }] }
    top { set names [list $pin] }
    default {
      puts "flat timing: $unannotated_list: unknown level in '$line'"
      exit 1
    }
  }
  if {[string first * $pin] >= 0} {
    lappend open_patterns {*}$names
  } else {
    lappend allowed {*}$names
  }
}
close $channel
proc open_output {name} {
  foreach pattern $::open_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set open_outputs 0
set allowed [lsort $allowed]
if {![llength $allowed] || [llength $allowed] != [llength [lsort -unique $allowed]]} {
  puts "flat timing: $unannotated_list lists no driver, or one twice"
  exit 1
}

# The session's unannotated drivers against the list: each finding names a driver.
proc parasitic_faults {file count partial} {
  set faults {}
  if {![file readable $file]} { return [list "no $file"] }
  set found {}
  foreach row [read_table $file] {
    if {![llength $row]} continue
    lassign $row name loads
    if {$name ni $::allowed && [open_output $name]} {
      if {$loads != 0} {
        lappend faults "$name is an open spare output by its pattern, but its net has $loads"
      }
      incr ::open_outputs
      incr count -1
      continue
    }
    lappend found $name
    if {$name ni $::allowed} {
      lappend faults "$name lacks parasitics and is not listed"
    } elseif {$loads != 0} {
      lappend faults "$name is listed as driving no load, but its net has $loads"
    }
  }
  foreach name $::allowed {
    if {$name ni $found} { lappend faults "$name is listed but carries parasitics" }
  }
  if {[llength $found] != $count} { lappend faults "$count unannotated drivers reported, [llength $found] read" }
  if {$partial != 0} { lappend faults "$partial drivers partly annotated" }
  return $faults
}
set parasitic_findings {}

proc read_table {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lmap line $lines { split $line \t }]
}

proc ps {value} { format %.1f $value }

set judged {}
foreach session $sessions {
  lassign [split $session _] mode corner
  if {$mode in $modes && $corner in $corners} { lappend judged $session }
}
set missing {}
set rows {}
set failed {}
set versions {}
foreach session $sessions {
  set file $build/$session/result.tsv
  if {![file readable $file]} {
    lappend missing $file
    continue
  }
  lassign [read_table $file] head values
  set result [dict create {*}[concat {*}[lmap key $head value $values { list $key $value }]]]
  dict with result {
    # Netlists are the same file at every corner; SPEFs may differ by corner.
    dict set versions [lrange $inputs 0 5] $session
    set faults [parasitic_faults $build/$session/unannotated.tsv $unannotated $partial]
    foreach fault $faults { lappend parasitic_findings "$session: $fault" }
    if {[llength $faults]} {
      set verdict "FAIL (parasitics)"
    } elseif {$session ni $judged} {
      set verdict "not judged"
    } elseif {$setup_wns < 0 || $hold_wns < 0} {
      set verdict FAIL
    } else {
      set verdict pass
    }
    if {[string match FAIL* $verdict]} { lappend failed $session }
    lappend rows [list $mode $corner [ps $setup_wns] [ps $setup_tns] $setup_fails [ps $hold_wns] [ps $hold_tns] \
      $hold_fails $unannotated [format %.0f $seconds] $verdict]
  }
}

# worst slack by crossing over the judged sessions
set worst {}
foreach session $judged {
  set file $build/$session/crossings.tsv
  if {![file readable $file]} {
    lappend missing $file
    continue
  }
  foreach row [read_table $file] {
    lassign $row side kind slack from to
    set key [list $side $kind]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $session $from $to]
    }
  }
}

proc table {channel head rows} {
  set widths [lmap word $head { string length $word }]
  foreach row $rows {
    set widths [lmap width $widths word $row { expr {max($width, [string length $word])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %- $width s }] "  "]
  puts $channel $rule
  puts $channel [string trimright [format $format {*}$head]]
  puts $channel $rule
  foreach row $rows { puts $channel [string trimright [format $format {*}$row]] }
  puts $channel $rule
}

# paths into and out of the scan lockup latches, in shift
set lockup_rows {}
foreach session $judged {
  if {![string match shift_* $session]} continue
  set file $build/$session/lockup.tsv
  if {![file readable $file]} {
    lappend missing $file
    continue
  }
  set rows_before [llength $lockup_rows]
  foreach row [read_table $file] {
    if {![llength $row]} continue
    lassign $row latch way check slack from to
    if {$way eq "none"} {
      lappend missing "$latch in $session, which is a $from and no latch"
      continue
    }
    lappend lockup_rows [list $session $latch $way $check [ps $slack] $from $to]
  }
  if {[llength $lockup_rows] == $rows_before} { lappend missing "lockup latch paths in $file" }
}

set channel [open $build/summary.txt w]
puts $channel "Flat timing of the top with every slice copy (ps)\n"
table $channel {mode corner "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends unannotated seconds verdict} $rows
puts $channel "\nWorst path by crossing, over the modes at [join $corners { and }]. A crossing that is not listed has no path\namong the 20,000 worst of its clock.\n"
set crossing_rows {}
foreach side {max min} {
  dict for {key found} $worst {
    if {[lindex $key 0] ne $side} continue
    lassign $found slack session from to
    lappend crossing_rows [list [expr {$side eq "max" ? "setup" : "hold"}] [lindex $key 1] [ps $slack] $session $from $to]
  }
}
table $channel {check crossing slack session from to} $crossing_rows
if {[llength $lockup_rows]} {
  puts $channel "\nScan lockup latches in shift: the worst path into each (ending at D) and out of it (through Q).\n"
  table $channel {session latch path check slack from to} $lockup_rows
}
puts $channel "\nPaths: $build/MODE_CORNER/setup.rpt and hold.rpt. Drivers without parasitics: only the [llength $allowed]\nnamed in $unannotated_list, each with a net that has no load, and $open_outputs open spare outputs over\nall sessions, by the list's patterns, each with no load."
foreach finding $parasitic_findings { puts $channel "Parasitics: $finding" }
if {[llength $missing]} { puts $channel "\nMissing: [join $missing {, }]" }
close $channel

set channel [open $build/summary.txt]
puts [read $channel]
close $channel
if {[llength $missing]} {
  puts "flat timing: missing results"
  exit 1
}
if {[dict size $versions] > 1} {
  puts "flat timing: the sessions read different netlists, so rerun them all"
  exit 1
}
if {[llength $failed]} {
  puts "flat timing: FAIL in [join $failed {, }]"
  exit 1
}
puts "flat timing: pass"
