# A hand-off macro's abstract and timing model at one corner, read as a chip integrator would

set macro $::env(MACRO)
set corner $::env(CORNER)
set instance u_$macro
set failures {}
set report {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}
proc note {line} {
  lappend ::report $line
  puts $line
}
proc read_file {command file} {
  if {![file readable $file]} {
    puts "FAIL  $file cannot be read"
    exit 1
  }
  if {[catch {$command $file} message]} {
    puts "FAIL  $command $file: $message"
    exit 1
  }
}

# abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_file read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_file read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
utl::teeStringBegin
read_file read_lef $::env(MACRO_LEF)
set lef_messages [utl::teeStringEnd]

# timing models
foreach library $::env(KIT_LIBS) {
  read_file read_liberty $library
}
utl::teeStringBegin
read_file read_liberty $::env(MACRO_LIB)
set lib_messages [utl::teeStringEnd]

# The timer converts every library to its own units, so only the periods given below
# depend on the session's time unit.
set channel [open $::env(MACRO_LIB)]
set head [read $channel 4000]
close $channel
set library_unit [expr {[regexp {time_unit\s*:\s*"([^"]+)"} $head -> unit] ? $unit : "none"}]
set time_scale [sta::unit_scale time]
note "$::env(MACRO_LIB): time unit $library_unit, session time unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"

# nominal conditions against the kit's library of the corner
set channel [open [lindex $::env(KIT_LIBS) 0] rb]
if {[string match *.gz [lindex $::env(KIT_LIBS) 0]]} {
  zlib push gunzip $channel
}
set kit_head [read $channel 4000]
close $channel
foreach quantity {voltage temperature} {
  if {![regexp "nom_$quantity\\s*:\\s*(\[-0-9.\]+)" $head -> value]
      || ![regexp "nom_$quantity\\s*:\\s*(\[-0-9.\]+)" $kit_head -> kit_value]} {
    fail "nom_$quantity missing in $::env(MACRO_LIB) or [lindex $::env(KIT_LIBS) 0]"
  } elseif {$value != $kit_value} {
    fail "nom_$quantity $value of $::env(MACRO_LIB) differs from the kit's $kit_value at $corner"
  }
}

foreach {file messages} [list $::env(MACRO_LEF) $lef_messages $::env(MACRO_LIB) $lib_messages] {
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "reading $file: $line"
    }
  }
}

# LEF signal pins
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  puts "FAIL  no MACRO $macro in $::env(MACRO_LEF)"
  exit 1
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# Liberty pins, bus members one by one
set cells [get_lib_cells -quiet ${macro}_$corner/$macro]
if {[llength $cells] != 1} {
  puts "FAIL  no cell $macro in a library ${macro}_$corner in $::env(MACRO_LIB)"
  exit 1
}
set cell [sta::find_liberty_cell $macro]
set lib_pins [dict create]
set clock_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
  }
  foreach bit $bits {
    set direction [get_property $bit direction]
    dict set lib_pins [$bit name] [dict get {input input output output tristate output bidirect inout} $direction]
    if {[get_property $bit is_clock]} {
      lappend clock_pins [$bit name]
    }
  }
}

# pins and directions, both ways
set direction_count [dict create]
dict for {pin direction} $lef_pins {
  if {![dict exists $lib_pins $pin]} {
    fail "LEF pin $pin of $macro is not in $::env(MACRO_LIB)"
  } elseif {[dict get $lib_pins $pin] ne $direction} {
    fail "pin $pin of $macro is $direction in the LEF and [dict get $lib_pins $pin] in the Liberty"
  }
  dict incr direction_count $direction
}
dict for {pin direction} $lib_pins {
  if {![dict exists $lef_pins $pin]} {
    fail "Liberty pin $pin of $macro is not in $::env(MACRO_LEF)"
  }
}
note [format "pins: LEF %d signal (%s), Liberty %d" [dict size $lef_pins] \
  [join [lmap {direction count} $direction_count {string cat "$count $direction"}] ", "] [dict size $lib_pins]]

# clock pins
set clocks [dict create {*}$::env(CLOCKS)]
if {[lsort $clock_pins] ne [lsort [dict keys $clocks]]} {
  fail "clock pins of $macro are {[lsort $clock_pins]}, expected {[lsort [dict keys $clocks]]}"
}
note "clock pins: [lsort $clock_pins]"

# timing arcs
set role_count [dict create]
set checks [dict create]
set outputs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  # clock tree path arcs have no from port
  set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
  set to [[$arc_set to] name]
  set early [expr {[$arc_set sdf_cond] ne ""}]
  dict incr role_count [expr {$early ? "$role, early" : $role}]
  if {$role in {setup hold} && $from in $clock_pins} {
    dict set checks $to $role $from
  } elseif {$role eq "Reg Clk to Q" && $from in $clock_pins} {
    dict set outputs $to [expr {$early ? "early" : "late"}] $from
  }
}
dict for {role count} $role_count {
  note [format "arcs: %-24s %5d" $role $count]
}

# every data input checked against a clock, or listed
set untimed $::env(UNTIMED_INPUTS)
foreach pin $untimed {
  if {![dict exists $lib_pins $pin]} {
    fail "listed untimed input $pin is not a pin of $macro"
  }
}
set checked 0
set listed 0
dict for {pin direction} $lib_pins {
  if {$direction ne "input" || $pin in $clock_pins} continue
  set setup [dict exists $checks $pin setup]
  set hold [dict exists $checks $pin hold]
  if {$setup && $hold} {
    incr checked
  } elseif {$pin in $untimed && !$setup && !$hold} {
    incr listed
  } elseif {$pin in $untimed} {
    fail "listed untimed input $pin has a [expr {$setup ? "setup" : "hold"}] check only"
  } else {
    fail "input $pin of $macro has [expr {$setup ? "no hold" : ($hold ? "no setup" : "no setup and no hold")}] check against a clock"
  }
}
note "inputs with setup and hold checks: $checked, listed without checks: $listed {$untimed}"

# every output launched by a clock, with late and early times
set launched 0
set early_count 0
dict for {pin direction} $lib_pins {
  if {$direction ne "output"} continue
  if {![dict exists $outputs $pin late]} {
    fail "output $pin of $macro has no clock-to-output arc"
    continue
  }
  incr launched
  if {[dict exists $outputs $pin early]} {
    incr early_count
  }
}
if {$early_count != 0 && $early_count != $launched} {
  fail "$early_count of $launched outputs of $macro have an early clock-to-output arc"
}
note "outputs with a clock-to-output arc: $launched, with an early one besides: $early_count"

# wrapper link
read_file read_verilog $::env(WRAPPER)
utl::teeStringBegin
set linked [catch {link_design ${macro}_wrapper} message]
set link_messages [utl::teeStringEnd]
if {$linked} {
  puts "FAIL  link of ${macro}_wrapper: $message"
  exit 1
}
foreach line [split $link_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "link of ${macro}_wrapper: $line"
  }
}
set block [ord::get_db_block]
set inst [$block findInst $instance]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne $macro} {
  puts "FAIL  no instance $instance of $macro in the linked wrapper"
  exit 1
}
set connected 0
dict for {pin direction} $lef_pins {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin
      || [$block findBTerm $pin] eq "NULL"} {
    fail "pin $pin of $instance is not connected to the wrapper port $pin"
  } else {
    incr connected
  }
}
if {[get_property [get_cells $instance] ref_name] ne $macro
    || [get_name [get_lib_cells -of_objects [get_cells $instance]]] ne $macro} {
  fail "$instance is not bound to the Liberty cell $macro"
}
note "link: ${macro}_wrapper, $connected pins of $instance on their ports"

# clocks at the wrapper and delays of zero on the data ports, each against its clock
foreach {clock period} $::env(CLOCKS) {
  create_clock -name $clock -period [expr {$period * 1e-12 / $time_scale}] [get_ports $clock]
}
proc port_list {names} {
  set ports [get_ports -quiet [lmap name $names {string map {[ \[ ] \]} $name}]]
  if {[llength $ports] != [llength $names]} {
    fail "[llength $ports] of [llength $names] wrapper ports found for delays"
  }
  return $ports
}
set input_clocks [dict create]
dict for {pin roles} $checks {
  dict lappend input_clocks [dict get $roles setup] $pin
}
set output_clocks [dict create]
dict for {pin arcs} $outputs {
  dict lappend output_clocks [dict get $arcs late] $pin
}
dict for {clock pins} $input_clocks {
  set_input_delay 0 -clock $clock [port_list $pins]
}
dict for {clock pins} $output_clocks {
  set_output_delay 0 -clock $clock [port_list $pins]
}

# worst paths into and out of the macro
foreach {label from to} [list "into $instance" [all_inputs] {} "out of $instance" {} [all_outputs]] {
  foreach delay {max min} {
    set arguments [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {$from ne ""} { lappend arguments -from $from }
    if {$to ne ""} { lappend arguments -to $to }
    set ends [find_timing_paths {*}$arguments]
    if {[llength $ends] == 0} {
      fail "no $delay path $label"
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} { set worst $end }
    }
    set slack($delay,$label) [format %.1f [expr {[$worst slack] * 1e12}]]
    note [format "timing %s %s: %d endpoints, worst slack %s ps at %s" $delay $label [llength $ends] \
      $slack($delay,$label) [get_full_name [[$worst path] pin]]]
    report_checks {*}[lrange $arguments 0 1] {*}[lrange $arguments 6 end] -fields {slew cap} -digits 1
  }
}

# report
set channel [open $::env(REPORT) w]
puts $channel "$macro at $corner"
puts $channel [join $report "\n"]
foreach message $failures {
  puts $channel "FAIL  $message"
}
puts $channel [expr {[llength $failures] ? "FAILED, [llength $failures] faults" : "PASSED"}]
close $channel
if {[llength $failures]} {
  exit 1
}

set channel [open $::env(SUMMARY) w]
puts $channel [format "%-22s %-62s PASS  %d signal pins, %d checked inputs, %d listed untimed, %d clocked outputs, setup slack in %s ps, out %s ps" \
  [file join {*}[lrange [file split $::env(MACRO_LIB)] end-1 end]] \
  "with [file tail $::env(MACRO_LEF)]: pins both ways, clocks, arcs, wrapper link, timing" \
  [dict size $lef_pins] $checked $listed $launched $slack(max,into $instance) $slack(max,out of $instance)]
close $channel
puts "PASSED  $macro at $corner"
