# Clock insertion and skew at every flop and SRAM clock pin of both levels
# usage: tclsh clock_report.tcl BUILD MODE CORNERS INSERTION_LIMIT SKEW_LIMIT

lassign $argv build mode corners insertion_limit skew_limit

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

proc ps {value} { format %.1f $value }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

set missing {}
set misses {}
set insertion_rows {}
set skew_rows {}
set versions {}
foreach corner $corners {
  set file $build/${mode}_$corner/clocks.tsv
  set result $build/${mode}_$corner/result.tsv
  if {![file readable $file] || ![file readable $result]} {
    lappend missing $file
    continue
  }
  set channel [open $result]
  lassign [split [string trim [read $channel]] \n] head values
  close $channel
  dict set versions [lrange [lindex [split $values \t] [lsearch [split $head \t] inputs]] 0 5] $corner

  # Insertion is taken midway between the early and the late arrival, which
  # both carry the derates. Groups are keyed by clock, level and pin kind.
  set groups {}
  set late {}
  set unclocked {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin kind clocks early rise_late
    if {$clocks eq "" || ![string is double -strict $early] || ![string is double -strict $rise_late]} {
      lappend unclocked $pin
      continue
    }
    set clock [lindex [split $clocks ,] 0]
    set level spine
    regexp {^(u_slice\d+)/} $pin -> level
    set key [list $clock $level $kind]
    dict lappend groups $key [expr {($early + $rise_late) / 2.0}]
    dict lappend late $key $rise_late
  }
  close $channel
  if {![dict size $groups]} {
    lappend missing "$file (no clock pins)"
    continue
  }
  if {[llength $unclocked]} {
    lappend misses "$corner: [llength $unclocked] clock pins without a clock, first [lindex $unclocked 0]"
  }

  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key clock level kind
    set values [dict get $groups $key]
    set highest [tcl::mathfunc::max {*}$values]
    set latest [tcl::mathfunc::max {*}[dict get $late $key]]
    lappend insertion_rows [list $corner $clock $level ${kind}s [llength $values] [ps [tcl::mathfunc::min {*}$values]] \
      [ps [mean $values]] [ps $highest] [ps $latest]]
    if {$highest > $insertion_limit} {
      lappend misses "$corner: $clock insertion [ps $highest] ps at $level ${kind}s, over $insertion_limit"
    }
  }

  # skew of each clock over both levels, and its parts as budgeted
  foreach clock [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]] {
    set all {}
    set slices {}
    set spine {}
    dict for {key values} $groups {
      lassign $key name level kind
      if {$name ne $clock} continue
      lappend all {*}$values
      if {$level eq "spine"} {
        lappend spine {*}$values
      } else {
        dict lappend slices $level {*}$values
      }
    }
    set inside [expr {[dict size $slices] ? [tcl::mathfunc::max {*}[lmap {slice values} $slices { spread $values }]] : 0}]
    set slice_means [lmap {slice values} $slices { mean $values }]
    set between [expr {[llength $slice_means] > 1 ? [spread $slice_means] : 0}]
    set spine_offset [expr {[llength $spine] && [llength $slice_means] ? [ps [expr {[mean $spine] - [mean $slice_means]}]] : "-"}]
    set total [spread $all]
    lappend skew_rows [list $corner $clock [llength $all] [ps $inside] [ps $between] $spine_offset [ps $total]]
    if {$total > $skew_limit} {
      lappend misses "$corner: $clock skew [ps $total] ps over both levels, over $skew_limit"
    }
  }
}

set channel [open $build/clock_report.txt w]
puts $channel "Clock insertion and skew over both levels, $mode mode (ps)\n"
puts $channel "Insertion is the clock arrival at the pin, midway between early and late; the last column is the latest late arrival.\n"
table $channel {corner clock level pins count min mean max "max late"} $insertion_rows
puts $channel "\nSkew: largest spread inside one slice, between the slice means, spine mean less slice mean, and over all pins.\n"
table $channel {corner clock pins "inside a slice" "between slices" "spine - slices" overall} $skew_rows
puts $channel "\nLimits: insertion $insertion_limit ps, skew $skew_limit ps"
foreach miss $misses { puts $channel "MISS $miss" }
if {[llength $missing]} { puts $channel "Missing: [join $missing {, }]" }
close $channel

set channel [open $build/clock_report.txt]
puts [read $channel]
close $channel
if {[llength $missing]} {
  puts "clock report: missing results"
  exit 1
}
if {[dict size $versions] > 1} {
  puts "clock report: the corners read different netlists, so rerun them all"
  exit 1
}
if {[llength $misses]} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: pass"
