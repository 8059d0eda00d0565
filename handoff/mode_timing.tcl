# One mode of one level timed at SS, with the clock pins that its port budgets count from

foreach name {LEVEL_TOP LEVEL_LIBS LEVEL_NETLIST LEVEL_SPEF LEVEL_SDC LEVEL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LEVEL_LIBS) $::env(LEVEL_NETLIST) $::env(LEVEL_SPEF) $::env(LEVEL_SDC)] {
  if {![file readable $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}

# design
foreach library $::env(LEVEL_LIBS) {
  read_liberty $library
}
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(LEVEL_SPEF)

# constraints of the routed tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(LEVEL_OUT) w]
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      puts "Error: $name has no register clock pin to count from"
      exit 1
    }
    puts $out "reference $name [get_full_name [lindex $words [expr {$at + 1}]]]"
  }
}

# worst slack in ps, over all paths and over the port paths, to compare two readings of one mode
proc worst_slack {delay args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    sta::time_sta_ui [$path slack]
  }]
  if {![llength $slacks]} { return none }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
foreach {label delay} {setup max hold min} {
  puts $out "$label [worst_slack $delay]"
  puts $out "$label from inputs [worst_slack $delay -from [all_inputs]]"
  puts $out "$label to outputs [worst_slack $delay -to [all_outputs]]"
}
close $out
