# Cell area and macro area of a routed level, read from its DEF, with the logic cells by
# threshold voltage and by where they come from.
# Run by openroad with DEF (the layout), SYNTH (the synthesized netlist), FLOW_HOME and, for
# the top, SLICE_LEF (the slice's abstract) set. Standard cells are split into logic (every
# cell that is not filler, tap or decap), tap cells, and filler and decap cells; macros are the
# SRAMs or, at the top, the slices.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {width height} {
  global dbu
  expr {double($width) * $height / $dbu / $dbu}
}

# Where a logic cell comes from, by the name that the layout steps give the cells they add.
# The first pattern that matches the instance name decides; a cell that none matches kept its
# name from synthesis, perhaps resized.
set origins {
  {clock tree}                          {^(clkbuf_|clkload|clock_|.*_clock_buffer$)}
  {port buffers}                        {^(input\d+|output\d+|port_buffer_)}
  {repeaters for slew, load and length} {^(load_slew|max_length|max_cap|wire)\d+}
  {timing repair buffers}               {^(rebuffer|split)\d+}
  {timing repair gate remaps}           {^remap\d+}
  {hold buffers}                        {^hold\d+}
  {hold buffers on enqueue branches}    {^branch_hold\d+}
  {scan lockup latches}                 {^scan_lockup_}
  {tie cells at slice inputs}           {^u_slice\d+_\d+$}
  {spare cells}                         {^spare_\d+_}
}
proc origin {name} {
  foreach {label pattern} $::origins {
    if {[regexp $pattern $name]} { return $label }
  }
  return synthesized
}

# Leaf cells of the synthesized netlist, each module counted once for every instance of it,
# macros (SRAMs, and the slices in the top) aside.
proc module_cells {module} {
  global synth_body synth_counted
  if {[dict exists $synth_counted $module]} { return [dict get $synth_counted $module] }
  set total 0
  foreach {all type} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(} [dict get $synth_body $module]] {
    if {$type in {module input output inout wire assign}} continue
    if {[dict exists $synth_body $type]} {
      incr total [module_cells $type]
      continue
    }
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} { error "cell $type of the synthesized netlist is in no LEF" }
    if {![$master isBlock]} { incr total }
  }
  dict set synth_counted $module $total
  return $total
}
proc synthesized_cells {file top} {
  global synth_body synth_counted
  set channel [open $file]
  set text [read $channel]
  close $channel
  set synth_body [dict create]
  set synth_counted [dict create]
  foreach {all name} [regexp -all -inline -line {^module\s+(\S+?)\s*\(} $text] {
    set start [string first $all $text]
    set stop [string first "\nendmodule" $text $start]
    if {$stop < 0} { error "module $name in $file has no end" }
    dict set synth_body $name [string range $text $start $stop]
  }
  if {![dict exists $synth_body $top]} { error "no module $top in $file" }
  return [module_cells $top]
}

# A hold buffer is on a scan input where it feeds the SI pin of a scan flop, alone or through
# further hold buffers.
proc feeds_scan_input {inst} {
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[regexp {^hold\d+} [$load getName]] && [feeds_scan_input $load]} {
      return 1
    }
  }
  return 0
}
set scan_hold 0
set spare_area 0.0
set spare_masters [dict create]

array set count {logic 0 tap 0 physical 0 macro 0}
array set vt_count {R 0 L 0 SL 0}
array set vt_area {R 0.0 L 0.0 SL 0.0}
set origin_count [dict create]
array set area {logic 0.0 tap 0.0 physical 0.0 macro 0.0}
array set macro_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set a [area_um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set kind macro
    set name [$master getName]
    if {![info exists macro_kinds($name)]} {
      set macro_kinds($name) [list 0 $a]
    }
    lset macro_kinds($name) 0 [expr {[lindex $macro_kinds($name) 0] + 1}]
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind physical
  } else {
    set kind logic
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      puts "FAIL  no threshold voltage in the name of [$master getName]"
      exit 1
    }
    incr vt_count($vt)
    set vt_area($vt) [expr {$vt_area($vt) + $a}]
    set from [origin [$inst getName]]
    dict incr origin_count $from
    if {$from eq "spare cells"} {
      set spare_area [expr {$spare_area + $a}]
      regexp {^spare_\d+_(\w+)$} [$inst getName] -> spare_kind
      dict lappend spare_masters $spare_kind [$master getName]
    }
    if {$from eq "hold buffers" && [feeds_scan_input $inst]} {
      incr scan_hold
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $a}]
}
if {$count(logic) == 0} {
  puts "FAIL  no standard cells in $::env(DEF)"
  exit 1
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [area_um2 [$core dx] [$core dy]]
set die_area [area_um2 [$die dx] [$die dy]]
puts [format "design              %s" [$block getName]]
puts [format "logic cells         %8d  %12.1f um2" $count(logic) $area(logic)]
puts [format "tap cells           %8d  %12.1f um2" $count(tap) $area(tap)]
puts [format "filler and decap    %8d  %12.1f um2" $count(physical) $area(physical)]
foreach name [lsort [array names macro_kinds]] {
  lassign $macro_kinds($name) n a
  puts [format "macro %-22s %3d x %9.1f um2 = %10.1f um2" $name $n $a [expr {$n * $a}]]
}
puts [format "macros              %8d  %12.1f um2" $count(macro) $area(macro)]
puts [format "core                %22.1f um2" $core_area]
puts [format "die                 %22.1f um2" $die_area]
puts [format "cells and macros over the core  %.1f %%" [expr {100.0 * ($area(logic) + $area(macro)) / $core_area}]]
puts [format "cells, taps and macros over the core  %.1f %%" [expr {100.0 * ($area(logic) + $area(tap) + $area(macro)) / $core_area}]]

# spare cells
# Each kind must stand in every island as the cell that the islands were given, since no
# repair may remove or resize a spare.
if {![dict exists $origin_count {spare cells}]} {
  puts "FAIL  no spare cells in $::env(DEF)"
  exit 1
}
set spare_count [dict get $origin_count {spare cells}]
puts [format "spare cells         %8d  %12.1f um2  %5.2f %% of the logic cell area" $spare_count $spare_area \
  [expr {100.0 * $spare_area / $area(logic)}]]
dict for {kind masters} $spare_masters {
  set kinds [lsort -unique $masters]
  puts [format "  spare %-6s %5d  %s" $kind [llength $masters] [join $kinds " "]]
  if {[llength $kinds] != 1 || [llength $masters] != [llength [dict get $spare_masters tie]]} {
    puts "FAIL  spare $kind: [llength $masters] cells of [llength $kinds] masters"
    exit 1
  }
}
puts [format "cells and macros over the core, spare cells aside  %.1f %%" \
  [expr {100.0 * ($area(logic) - $spare_area + $area(macro)) / $core_area}]]

# threshold voltages of the logic cells
foreach vt {R L SL} label {RVT LVT SLVT} {
  puts [format "logic cells %-7s %8d  %12.1f um2  %5.1f %% of the cells" $label $vt_count($vt) $vt_area($vt) \
    [expr {100.0 * $vt_count($vt) / $count(logic)}]]
}
puts [format "SLVT share of logic cells  %.2f %%" [expr {100.0 * $vt_count(SL) / $count(logic)}]]

# what the layout steps added to the synthesized netlist
set synthesized [synthesized_cells $::env(SYNTH) [$block getName]]
set kept [expr {[dict exists $origin_count synthesized] ? [dict get $origin_count synthesized] : 0}]
puts [format "synthesized netlist %8d  cells, macros aside" $synthesized]
puts [format "  kept in the layout  %8d" $kept]
puts [format "  removed or merged   %8d" [expr {$synthesized - $kept}]]
foreach {label pattern} $origins {
  set n [expr {[dict exists $origin_count $label] ? [dict get $origin_count $label] : 0}]
  puts [format "  added: %-36s %6d" $label $n]
  if {$label eq "hold buffers"} {
    puts [format "    of which on scan inputs %18d" $scan_hold]
  }
}
puts [format "logic cells in the layout %8d  (%+.1f %% on the synthesized netlist)" $count(logic) \
  [expr {100.0 * ($count(logic) - $synthesized) / $synthesized}]]

# where the repair cells stand
# Each added buffer is placed by the first cell or port on its way that the layout steps did
# not add on the way in, if that is an input port, else by the first register, macro pin or
# output port that it drives: the register's unit (first name of its hierarchy), the macro's
# pin group or the port group.
proc group_name {name} {
  regsub {\[\d+\]$} $name {} name
  return $name
}
proc unit_name {inst} {
  if {[regexp {^\\?([^./\\]+)[./]} [$inst getName] -> unit]} {
    return $unit
  }
  return "top level"
}
proc place_of {inst} {
  set net [[$inst getFirstInput] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return "input [group_name [[lindex [$net getBTerms] 0] getName]]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [origin [[$driver getInst] getName]] eq "synthesized"} break
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  set queue [list $inst]
  for {set visited 0} {$visited < 4096 && [llength $queue]} {incr visited} {
    set queue [lassign $queue cell]
    set net [[$cell getFirstOutput] getNet]
    if {[$net getBTermCount] > 0} {
      return "output [group_name [[lindex [$net getBTerms] 0] getName]]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return "[[$load getMaster] getName] [group_name [[$iterm getMTerm] getName]]"
      }
      if {[[$load getMaster] isSequential]} {
        return [unit_name $load]
      }
      lappend queue $load
    }
  }
  return "no load found"
}
set classes {{timing repair buffers} {repeaters for slew, load and length} {hold buffers}}
set places [dict create]
foreach inst [$block getInsts] {
  set from [origin [$inst getName]]
  if {$from ni $classes} continue
  dict update places $from counts {
    dict incr counts [place_of $inst]
  }
}
foreach label $classes {
  if {![dict exists $places $label]} continue
  set counts [dict get $places $label]
  puts "where the $label stand"
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  foreach {place n} [lrange $ranked 0 23] {
    puts [format "    %-44s %6d" $place $n]
  }
  set rest 0
  foreach {place n} [lrange $ranked 24 end] { incr rest $n }
  if {$rest} {
    puts [format "    %-44s %6d" "[expr {[llength $ranked] / 2 - 12}] other places" $rest]
  }
}
