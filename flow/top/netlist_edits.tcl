# Netlist edits after the floorplan: scan flops and the reset bypass

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# SDFH has the D, CLK and QN of DFFHQN, plus SE and SI. Each register keeps its name and
# nets, SE goes to scan_en, and SI stays open until the chains are stitched after global
# placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      error "register [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {$swapped == 0} {
  error "no register was swapped for a scan flop"
}
puts "Scan swap: $swapped registers now SDFH"

# reset bypass
# Synthesis builds each slice row's reset mux (scan_mode ? rst_core_n : row reset flop) as
# an OA222 whose third term, (rst_core_n | flop), is the consensus of the other two, or as
# the AO222 of the same three terms ANDed. Case analysis on scan_mode cannot close that
# term, so the timer would see a path from the rst_core_n pin to the slices in the
# functional modes. The term is redundant wherever the first pins of the other two terms
# are complements, so those cells become OA22 or AO22.
proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc inverted {first second} {
  foreach {input output} [list $first $second $second $first] {
    set driver [$output getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [net_of $inst A] eq $input} {
      return 1
    }
  }
  return 0
}

set consensus_free [dict create OA222x2 [$db findMaster OA22x2_ASAP7_75t_R] AO222x2 [$db findMaster AO22x2_ASAP7_75t_R]]
set rebuilt 0
foreach inst [$block getInsts] {
  if {![regexp {^(OA222x2|AO222x2)_} [[$inst getMaster] getName] -> kind]} continue
  set a1 [net_of $inst A1]
  set a2 [net_of $inst A2]
  set b1 [net_of $inst B1]
  set b2 [net_of $inst B2]
  set c [lsort [list [net_of $inst C1] [net_of $inst C2]]]
  if {$c ne [lsort [list $a2 $b2]] || ![inverted $a1 $b1]} continue
  set scan_mode [[$block findBTerm scan_mode] getNet]
  if {$a1 ne $scan_mode && $b1 ne $scan_mode} continue
  set output [net_of $inst Y]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set mux [odb::dbInst_create $block [dict get $consensus_free $kind] $name]
  foreach {pin net} [list A1 $a1 A2 $a2 B1 $b1 B2 $b2 Y $output] {
    [$mux findITerm $pin] connect $net
  }
  incr rebuilt
}
puts "Reset bypass: $rebuilt consensus muxes rebuilt as OA22 or AO22"
if {$rebuilt != 4} {
  error "expected the 4 row reset muxes, rebuilt $rebuilt"
}
