# The whole block, eight slices and the top, from the area reports of both levels: logic
# cells by threshold voltage, against the requirements' SLVT share, and by where they come
# from. usage: tclsh block_report.tcl SLICE_REPORT TOP_REPORT SLICE_COPIES

lassign $argv slice_report top_report copies

proc figures {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^logic cells +(\d+) +([\d.]+) um2} $line -> n a]} { dict set found logic $n; set ::logic_area($file) $a }
    if {[regexp {^spare cells +(\d+) +([\d.]+) um2} $line -> n a]} { set ::spare_area($file) $a }
    if {[regexp {^logic cells (RVT|LVT|SLVT) +(\d+) } $line -> vt n]} { dict set found $vt $n }
    if {[regexp {^synthesized netlist +(\d+) } $line -> n]} { dict set found synthesized $n }
    if {[regexp {^  kept in the layout +(\d+)$} $line -> n]} { dict set found kept $n }
    if {[regexp {^  added: (.+?) +(\d+)$} $line -> label n]} { dict set found "added: $label" $n }
    if {[regexp {^    of which on scan inputs +(\d+)$} $line -> n]} { dict set found "  of which on scan inputs" $n }
  }
  if {![info exists ::spare_area($file)]} {
    puts "FAIL  $file has no spare cell figure"
    exit 1
  }
  foreach key {logic RVT LVT SLVT synthesized kept} {
    if {![dict exists $found $key]} {
      puts "FAIL  $file has no figure '$key'"
      exit 1
    }
  }
  if {[dict get $found RVT] + [dict get $found LVT] + [dict get $found SLVT] != [dict get $found logic]} {
    puts "FAIL  $file: the threshold voltages do not add up to the logic cells"
    exit 1
  }
  return $found
}

set slice [figures $slice_report]
set top [figures $top_report]
if {[dict keys $slice] ne [dict keys $top]} {
  puts "FAIL  the two reports give different figures"
  exit 1
}
puts "logic cells; the block is $copies slices and the top"
puts [format "%-44s %10s %10s %10s" "" slice top block]
foreach key [dict keys $slice] {
  set a [dict get $slice $key]
  set b [dict get $top $key]
  puts [format "%-44s %10d %10d %10d" $key $a $b [expr {$copies * $a + $b}]]
}
foreach {label level} [list slice $slice top $top] {
  puts [format "SLVT share, %-5s %6.2f %%" $label [expr {100.0 * [dict get $level SLVT] / [dict get $level logic]}]]
}
set block_slvt [expr {$copies * [dict get $slice SLVT] + [dict get $top SLVT]}]
set block_logic [expr {$copies * [dict get $slice logic] + [dict get $top logic]}]
set share [expr {100.0 * $block_slvt / $block_logic}]
puts [format "SLVT share, block %6.2f %% of %d logic cells (limit 28 %%)" $share $block_logic]
if {$share > 28.0} {
  puts "FAIL  the block's SLVT share is over 28 %"
  exit 1
}

# spare cells of the block and the cell count target of release 1.3
set spare [expr {$copies * $spare_area($slice_report) + $spare_area($top_report)}]
set logic_total [expr {$copies * $logic_area($slice_report) + $logic_area($top_report)}]
puts [format "spare cells, block %.1f um2, %.2f %% of %.1f um2 of logic cells" $spare [expr {100.0 * $spare / $logic_total}] $logic_total]
puts [format "logic cells, block %d, release target at most 225000: %s" $block_logic \
  [expr {$block_logic <= 225000 ? "met" : "missed"}]]
