# Floorplan and scan targets of the placed slice: utilization, keep-outs, channels, pin sides,
# macro orientation, scan chains, routing layers and threshold mix.
# Run by openroad with DEF (the placed slice), CONFIG (the layout settings) and FLOW_HOME set.
# With STAGE=routed, DEF is the routed slice, and only its utilization is judged.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc judge {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# targets
set utilization_target 53.0
set utilization_most 53.4
set keepout_least 1.0
set channel_most 12.0
set clock_offset_most 2.0
set chain_count 8
set slvt_share_most 28.0
set top_layer M6
set east_ports {enq_valid enq_ready enq_data* rel_valid rel_ptr*}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    BLOCK { lappend macros $inst }
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_SPACER - CORE_ANTENNACELL - CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST {
      lappend cells $inst
    }
  }
}

# utilization: cells and macros over the core, without tap and filler cells
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
judge [expr {$utilization <= $utilization_most}] \
  [format "utilization %.2f %% without tap and filler cells (%.0f of %.0f um2), target %.0f %%, at most %.1f %%" \
     $utilization $area $core_area $utilization_target $utilization_most]

if {[info exists ::env(STAGE)] && $::env(STAGE) eq "routed"} {
  if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: routed slice passed"
  exit 0
}

# macro orientation: the pins (west edge of the master) must face the logic
foreach inst $macros {
  judge [expr {[$inst getOrient] in {R0 MX}}] "[$inst getName] pins face west ([$inst getOrient])"
}

# keep-outs: no standard cell within the least keep-out of a macro
set keepout [expr {round($keepout_least * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$box xMax] + $keepout && [$cell_box xMax] > [$box xMin] - $keepout &&
        [$cell_box yMin] < [$box yMax] + $keepout && [$cell_box yMax] > [$box yMin] - $keepout} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "[$inst getName] keep-out of $keepout_least um clear ($intruders cells inside)"
}

# channels: gaps between facing macros, and from a macro to the north, south and outer edges
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [dict create east [expr {[$die xMax] - [$box xMax]}] north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}]]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set rows_overlap [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
    set columns_overlap [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
    if {$rows_overlap && [$other_box xMin] >= [$box xMax]} {
      dict set gaps east [expr {min([dict get $gaps east], [$other_box xMin] - [$box xMax])}]
    }
    if {$columns_overlap && [$other_box yMin] >= [$box yMax]} {
      dict set gaps north [expr {min([dict get $gaps north], [$other_box yMin] - [$box yMax])}]
    }
    if {$columns_overlap && [$other_box yMax] <= [$box yMin]} {
      dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$other_box yMax])}]
    }
  }
  set widest [tcl::mathfunc::max {*}[dict values $gaps]]
  judge [expr {[um $widest] <= $channel_most}] [format "%s channels at most %.1f um (%s)" [$inst getName] $channel_most \
    [join [lmap {side gap} $gaps {format "%s %.2f" $side [um $gap]}] ", "]]
}

# pin sides
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set outer 0
  foreach pattern $east_ports {
    if {[string match $pattern $name]} { set outer 1 }
  }
  if {$outer} {
    set ok [expr {[$box xMax] == [$die xMax]}]
    set side east
  } else {
    set ok [expr {[$box xMin] == [$die xMin]}]
    set side west
  }
  if {!$ok} {
    judge 0 "$name on the $side edge"
  }
  incr pin_count($side)
}
judge 1 "pin sides checked: $pin_count(east) east, $pin_count(west) west"
set clock_box [[$block findBTerm clk_core] getBBox]
set clock_offset [um [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2 - $middle)}]]
judge [expr {$clock_offset <= $clock_offset_most}] [format "clock pin %.2f um from mid-height" $clock_offset]

# routing layers: the flow's settings and every pin and supply shape
set stream [open $::env(CONFIG)]
set settings [read $stream]
close $stream
judge [regexp -line "^export MAX_ROUTING_LAYER *= *$top_layer\\s*$" $settings] "layout routes up to $top_layer (MAX_ROUTING_LAYER)"
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$shape getTechLayer] getName] ne $top_layer} {
          judge 0 "[$bterm getName] supply pin on $top_layer, not [[$shape getTechLayer] getName]"
        }
      } elseif {$level > $top_level} {
        judge 0 "[$bterm getName] pin at or below $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        judge 0 "[$net getName] supply wire on [$layer getName], above $top_layer"
      }
    }
  }
}
set supply_pins [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? $bterm : [continue]}}]]
judge [expr {$supply_pins >= 2}] "supply pins present on $top_layer ($supply_pins ports)"

# scan chains: from scan_in[k] through SI and QN, across buffers, to scan_out[k]
proc follow {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[follow [[$inst getFirstOutput] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

set scan_flops [llength [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set other_flops [llength [lmap inst $cells {expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
judge [expr {$other_flops == 0}] "every register is a scan flop ($scan_flops SDFH, $other_flops others)"
set lengths {}
set seen 0
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [follow $net]
    if {[llength $next] != 1} {
      set end "a fork or open end after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  judge [expr {$end eq "scan_out\[$k\]"}] "chain $k from scan_in\[$k\] to scan_out\[$k\] ($length flops, ends at [expr {$end eq {} ? {nothing} : $end}])"
  lappend lengths $length
  incr seen $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge [expr {$spread <= 1}] "chains balanced within one flop ([join $lengths { }])"
judge [expr {$seen == $scan_flops}] "chains hold every scan flop ($seen of $scan_flops)"

# threshold mix
array set by_vt {L 0 R 0 SL 0}
foreach inst $cells {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr by_vt($vt)
  }
}
set share [expr {100.0 * $by_vt(SL) / max(1, $by_vt(L) + $by_vt(R) + $by_vt(SL))}]
judge [expr {$share <= $slvt_share_most}] [format "SLVT %.1f %% of cells, at most %.0f %%" $share $slvt_share_most]

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
