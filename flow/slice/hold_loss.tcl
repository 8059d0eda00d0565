# Hold loss from the estimate to the extracted layout, at the fast corner
# Each endpoint's hold slack is read twice on the routed slice: on the placement estimate that
# timing repair after the tree works on, and on the extracted parasitics of the sign-off run.
# The loss is the difference. The chain links' repair target must cover the largest loss of a
# link that the repair left near its target (estimate under LOSS_BAND) plus the cost of flat
# timing inside a block, and no scan input may end under that cost once extracted
# (specification, section Hold repair targets).

foreach name {FAST_LIB_FILES PLATFORM_DIR RESULTS_DIR SLICE_SDC_FILE LOSS_SPEF LOSS_REPORT LOSS_BAND
              HOLD_SLACK_MARGIN SCAN_HOLD_SLACK_MARGIN FLAT_HOLD_COST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_loss.tcl: $name is not set"
  }
}
if {![file readable $::env(LOSS_SPEF)]} {
  error "hold_loss.tcl: no parasitics $::env(LOSS_SPEF)"
}

foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]

# estimate as the repair saw it
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# endpoints by kind
source [file join [file dirname [info script]] hold_repair.tcl]
set block [ord::get_db_block]
set endpoints {}
set tied 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set kind "scan input, chain link"
  if {[scan_source [[$inst findITerm SI] getNet]] eq "port"} {
    set kind "scan input, chain head"
  }
  lappend endpoints [list [$inst getName]/SI $kind]

  # An unused spare flop's D is tied low and ends no path.
  set data_driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$data_driver ne "NULL" && [string match TIE* [[[$data_driver getInst] getMaster] getName]]} {
    incr tied
    continue
  }
  lappend endpoints [list [$inst getName]/D "data input"]
}

set estimated {}
foreach entry $endpoints {
  set pin [get_pins [lindex $entry 0]]
  dict set estimated [lindex $entry 0] [get_property $pin slack_min]
}

# extracted
read_spef $::env(LOSS_SPEF)
set rows {}
foreach entry $endpoints {
  lassign $entry name kind
  set before [dict get $estimated $name]
  set after [get_property [get_pins $name] slack_min]
  if {![string is double -strict $before] || ![string is double -strict $after]} {
    error "hold_loss.tcl: $name has no hold slack ($before, $after)"
  }
  lappend rows [list $name $kind $before $after [expr {$before - $after}]]
}

set table [open [file rootname $::env(LOSS_REPORT)].tsv w]
puts $table "endpoint\tkind\testimated\textracted\tloss"
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# summary by kind
set report [open $::env(LOSS_REPORT) w]
puts $report [format "%-24s %6s %9s %9s %9s %9s %12s" kind count "max loss" "99 %" "min est" "min ext" "max loss near"]
foreach kind {"scan input, chain link" "scan input, chain head" "data input"} {
  set members [lsearch -all -inline -index 1 $rows $kind]
  if {![llength $members]} {
    error "hold_loss.tcl: no endpoint of kind $kind"
  }
  set losses [lsort -real [lmap row $members {lindex $row 4}]]
  set count [llength $losses]
  set near 0.0
  foreach row $members {
    if {[lindex $row 2] < $::env(LOSS_BAND) && [lindex $row 4] > $near} {
      set near [lindex $row 4]
    }
  }
  dict set least_extracted $kind [tcl::mathfunc::min {*}[lmap row $members {lindex $row 3}]]
  dict set near_loss $kind $near
  puts $report [format "%-24s %6d %9.2f %9.2f %9.2f %9.2f %12.2f" $kind $count [lindex $losses end] \
    [lindex $losses [expr {int(0.99 * ($count - 1))}]] \
    [tcl::mathfunc::min {*}[lmap row $members {lindex $row 2}]] \
    [dict get $least_extracted $kind] $near]
}

puts $report "data inputs tied to a constant, with no path: $tied"

# largest losses
puts $report "\nlargest losses (ps): endpoint, kind, estimate, extracted"
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 19] {
  lassign $row name kind before after loss
  puts $report [format "%7.2f  %-60s %-24s %8.2f %8.2f" $loss $name $kind $before $after]
}

# target
set link_loss [dict get $near_loss "scan input, chain link"]
set needed [expr {int(ceil($link_loss + $::env(FLAT_HOLD_COST)))}]
puts $report [format "\nchain links: largest loss under %s ps of estimate %.2f ps + flat timing %s ps = %d ps; flow target %s ps" \
  $::env(LOSS_BAND) $link_loss $::env(FLAT_HOLD_COST) $needed $::env(SCAN_HOLD_SLACK_MARGIN)]
set faults {}
if {$::env(SCAN_HOLD_SLACK_MARGIN) < $needed} {
  lappend faults "the chain links' target of $::env(SCAN_HOLD_SLACK_MARGIN) ps is under the $needed ps that their loss needs"
}
foreach kind {"scan input, chain link" "scan input, chain head"} {
  set least [dict get $least_extracted $kind]
  puts $report [format "%s: least extracted slack %.2f ps, flat timing needs %s ps" $kind $least $::env(FLAT_HOLD_COST)]
  if {$least < $::env(FLAT_HOLD_COST)} {
    lappend faults "a $kind ends at $least ps, under the $::env(FLAT_HOLD_COST) ps of flat timing"
  }
}
close $report
if {[llength $faults]} {
  error "hold_loss.tcl: [join $faults {; }]"
}
