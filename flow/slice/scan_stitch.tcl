# Scan chains, stitched by location after global placement
# Eight chains on scan_in[k] and scan_out[k], balanced within one flop. The flops are cut into
# eight bands from south to north (chain k in band k), and each chain runs east through the
# upper half of its band and back west through the lower half, so that both of its ends lie
# near the spine edge where the scan pins are. SDFH has only QN, so every stage inverts and a
# chain of n flops shifts out its input inverted n times.

set block [ord::get_db_block]
set chain_count 8

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: only $flop_count scan flops"
}

# The RTL drives scan_out with a constant. Once a port is taken off that net, the tie cell and
# buffers that nothing reads any more are removed, back along the net.
proc remove_unread {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} return
    set upstream NULL
    if {[string match BUF* $master]} {
      set upstream [[$inst getFirstInput] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port scan_out\[$k\]"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_unread $net
  }
}

# bands and order
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
  set band [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length

  set half [expr {$length / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $band $half end]]
  set chain [concat $upper $lower]

  set previous [port_net $block "scan_in\[$k\]"]
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  [$block findBTerm "scan_out\[$k\]"] connect $previous
  puts "Scan chain $k: $length flops"
}

source [file join [file dirname [info script]] port_buffers.tcl]
