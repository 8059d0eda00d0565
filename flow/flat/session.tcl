# Flat timing of the top with every slice copy, one mode at one corner

foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SLICE_NETLIST FLAT_TOP_NETLIST
              FLAT_SLICE_SPEF FLAT_TOP_SPEF FLAT_SLICES FLAT_SDC FLAT_OUT FLAT_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  set $name $::env($name)
}

# inputs
set missing {}
foreach file [concat $FLAT_LIBS $FLAT_SLICE_NETLIST $FLAT_TOP_NETLIST $FLAT_SLICE_SPEF $FLAT_TOP_SPEF $FLAT_SDC] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  puts "Error: missing inputs: [join $missing {, }]"
  exit 1
}
file mkdir $FLAT_OUT
set started [clock milliseconds]

# The layouts can be rewritten while we read them, so the netlists' and
# SPEFs' times and sizes are taken now and checked again at the end.
proc stamp {} {
  lmap file [list $::FLAT_SLICE_NETLIST $::FLAT_TOP_NETLIST $::FLAT_SLICE_SPEF $::FLAT_TOP_SPEF] {
    list [file tail $file] [file mtime $file] [file size $file]
  }
}
set inputs [stamp]

# netlists
foreach lib $FLAT_LIBS { read_liberty $lib }
read_verilog $FLAT_SLICE_NETLIST
read_verilog $FLAT_TOP_NETLIST
link_design $FLAT_TOP

foreach slice $FLAT_SLICES {
  set cells [get_cells -quiet $slice]
  if {[llength $cells] != 1 || [get_property $cells is_hierarchical] != 1} {
    puts "Error: $slice is no hierarchical instance of $FLAT_TOP"
    exit 1
  }
}

# Parasitics are read again once the constraints stand, because a load that
# the SDC sets after the first arrival query is not seen until then.
proc read_parasitics {} {
  read_spef $::FLAT_TOP_SPEF
  foreach slice $::FLAT_SLICES { read_spef -path $slice $::FLAT_SLICE_SPEF }
}
read_parasitics

# The top's constraints name slice pins, which the top alone sees as the
# ends of paths into the slice views. Here they are hierarchical pins that end
# no path, so an exception -from or -to such pins is applied -through them.
set translated [open $FLAT_OUT/exceptions.txt w]
proc hierarchical {objects} {
  if {![llength $objects]} { return 0 }
  foreach object $objects {
    if {[catch { get_property $object is_hierarchical } value] || $value != 1} { return 0 }
  }
  return 1
}
proc exception {real args} {
  set words {}
  set changed 0
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    if {[regexp {^-(rise_|fall_)?(from|to)$} $word -> edge] && [hierarchical [lindex $args $at+1]]} {
      set word -${edge}through
      set changed 1
    }
    lappend words $word
  }
  if {$changed} {
    puts $::translated "$real: [join [lmap word $words { object_name $word }]]"
  }
  # The timer finds the SDC line of an exception by reading the calling
  # frame as a list, so this line must read as one.
  uplevel 1 [linsert $words 0 $real]
}
proc object_name {word} {
  if {[llength $word] > 1} { return "([llength $word] objects)" }
  if {[catch { get_full_name $word } name]} { return $word }
  return $name
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command flat_$command
  interp alias {} $command {} exception flat_$command
}

# constraints, with the tree built so that port budgets count from the mean
# clock arrival
set ::clock_tree_built 1
foreach sdc $FLAT_SDC {
  if {[catch { source $sdc } message]} {
    puts "Error: $sdc: $message"
    exit 1
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
close $translated
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# annotation
report_parasitic_annotation -report_unannotated > $FLAT_OUT/annotation.rpt
set channel [open $FLAT_OUT/annotation.rpt]
set annotation [read $channel]
close $channel
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated} $annotation -> unannotated
regexp {Found (\d+) partially} $annotation -> partial
# each unannotated driver with the number of load pins on its net
set drivers [open $FLAT_OUT/unannotated.tsv w]
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
  if {[regexp {^Found} $line]} { set listing 0; continue }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "Error: unannotated driver $name is no pin"
    exit 1
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} { incr loads }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin]] { incr loads }
  puts $drivers "$name\t$loads"
}
close $drivers
check_setup -verbose > $FLAT_OUT/check_setup.rpt

# slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_fails [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_fails [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count $FLAT_PATHS -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $FLAT_OUT/setup.rpt
report_checks -path_delay min -group_path_count $FLAT_PATHS -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $FLAT_OUT/hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 2 > $FLAT_OUT/setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -format end -digits 2 > $FLAT_OUT/hold_ends.rpt
report_clock_latency -digits 2 > $FLAT_OUT/clock_latency.rpt
file delete $FLAT_OUT/lockup.rpt

# Worst slack by where a path starts and ends: the spine, a slice, or a port.
proc level {pin} {
  if {[get_property $pin is_port]} { return port }
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} { return $slice }
  return spine
}
proc crossing {from to} {
  if {$from eq $to} {
    return [expr {$from eq "spine" ? "spine" : ($from eq "port" ? "port to port" : "inside a slice")}]
  }
  foreach side [list $from $to] word {from to} {
    set $word [expr {[string match u_slice* $side] ? "slice" : $side}]
  }
  return [expr {$from eq $to ? "slice to slice" : "$from to $to"}]
}
set crossings [open $FLAT_OUT/crossings.tsv w]
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1] {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    set kind [crossing [level $from] [level $to]]
    set slack [get_property $end slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name $from] [get_full_name $to]]
    }
  }
  dict for {kind found} $worst { puts $crossings [join [concat $side [list $kind] $found] \t] }
}
close $crossings

# The scan lockup latches in shift, each with the worst setup and hold path into it and out
# of it. The other modes time no hold check across them, since they do not shift.
set lockups [open $FLAT_OUT/lockup.tsv w]
foreach latch [expr {$FLAT_MODE eq "shift" ? [get_cells -quiet scan_lockup_*] : {}}] {
  set name [get_full_name $latch]
  if {[llength [get_pins -quiet $name/D]] != 1 || [llength [get_pins -quiet $name/Q]] != 1} {
    puts $lockups [join [list $name none none none [get_property $latch ref_name] -] \t]
    continue
  }
  foreach way {in out} {
    set through [expr {$way eq "in" ? [list -to [get_pins $name/D]] : [list -through [get_pins $name/Q]]}]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side {*}$through -group_path_count 1]
      if {[llength $paths] != 1} {
        puts "Error: no $side path $way of $name"
        exit 1
      }
      set path [lindex $paths 0]
      puts $lockups [join [list $name $way [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
      report_checks -path_delay $side {*}$through -format full_clock_expanded -digits 2 >> $FLAT_OUT/lockup.rpt
    }
  }
}
close $lockups

# clock arrival at every register and SRAM clock pin, early and late
set clocks [open $FLAT_OUT/clocks.tsv w]
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match fake* [get_property $cell ref_name]] ? "sram" : "flop"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $clocks [join [list [get_full_name $pin] $kind [join $names ,] $early $late] \t]
}
close $clocks

if {[stamp] ne $inputs} {
  puts "Error: an input changed while it was read"
  exit 1
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set result [open $FLAT_OUT/result.tsv w]
puts $result [join {mode corner setup_wns setup_tns setup_fails hold_wns hold_tns hold_fails unannotated partial seconds
                    inputs} \t]
puts $result [join [list $FLAT_MODE $FLAT_CORNER $setup_wns $setup_tns $setup_fails $hold_wns $hold_tns $hold_fails \
  $unannotated $partial $seconds [lrange [join $inputs] 0 end]] \t]
close $result
puts "Flat $FLAT_MODE $FLAT_CORNER: setup $setup_wns ($setup_fails ends), hold $hold_wns ($hold_fails ends), $seconds s"
