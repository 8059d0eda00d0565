# Scan chains, stitched by clock gate group and location after global placement
# Eight chains on scan_in[k] and scan_out[k], balanced within one flop. The flops are cut into
# eight bands from south to north (chain k in band k). Within its band a chain takes the flops
# of one clock gate group after another (the flops behind each clock gate, and the free ones),
# each group as a loop east through the upper half of the group's flops and back west through
# the lower half, so that consecutive flops share a clock branch and both ends of the chain lie
# near the spine edge where the scan pins are. SDFH has only QN, so every stage inverts and a
# chain of n flops shifts out its input inverted n times.

source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set chain_count 8

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan_stitch.tcl: [$inst getName] has no clock"
    }
    lappend flops [list $inst $x $y [$clock_net getName]]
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
# Within a band the groups follow one another from the west; the serpentine loop of each group
# starts and ends at its west end.
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set start 0
set group_changes 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
  set band [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length

  set groups {}
  foreach entry $band {
    dict lappend groups [lindex $entry 3] $entry
  }
  set order {}
  dict for {group members} $groups {
    set west [lindex [lsort -integer -index 1 $members] 0 1]
    lappend order [list $group $west]
  }
  set chain {}
  foreach item [lsort -integer -index 1 $order] {
    set members [lsort -integer -index 2 [lsort -integer -index 1 [dict get $groups [lindex $item 0]]]]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $members $half end]]
    lappend chain {*}$upper {*}$lower
  }
  incr group_changes [expr {[dict size $groups] - 1}]

  set previous [port_net $block "scan_in\[$k\]"]
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  [$block findBTerm "scan_out\[$k\]"] connect $previous
  puts "Scan chain $k: $length flops in [dict size $groups] clock gate groups"
}
puts "Scan chains: $group_changes links between clock gate groups"


source [file join [file dirname [info script]] port_buffers.tcl]
