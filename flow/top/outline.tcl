# Die and core of qm_top from the slice abstract: tclsh outline.tcl LEF STRIP

lassign $argv lef strip
set spine 36.0
set channel 10.8
set side_margin 0.54
set end_margin 1.08
set site_width 0.054
set row_height 0.27
set slice_grid 0.192

set text [read [open $lef]]
set start [string first "MACRO qm_slice" $text]
if {$start < 0 || ![regexp -line -start $start {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
  error "no SIZE of qm_slice in $lef"
}

# Across the die lie a strip of rows for the pipe buffers, a slice, the
# spine, a slice and another strip, and up it four rows of slices and three
# channels. The spine is rounded up to the placement site. The slice pins lie
# on M4 (pitch 0.048 um) at the spine edge and on M6 (0.064 um) at the outer
# edge, so every slice sits on a multiple of 0.192 um, which keeps all of them
# on their tracks. The core is rounded up to whole cell rows above that.
proc round_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

set core_width [round_up [expr {2 * ($strip + $width) + $spine}] $site_width]
set row_pitch [round_up [expr {$height + $channel}] $slice_grid]
set first_row [round_up $end_margin $slice_grid]
set core_height [round_up [expr {$first_row - $end_margin + 3 * $row_pitch + $height}] $row_height]

set core [list $side_margin $end_margin [expr {$side_margin + $core_width}] [expr {$end_margin + $core_height}]]
set die [list 0 0 [expr {2 * $side_margin + $core_width}] [expr {2 * $end_margin + $core_height}]]
puts [format "%.3f %.3f %.3f %.3f   %.3f %.3f %.3f %.3f" {*}$die {*}$core]
