# A buffer at every signal port
# The placer's port buffering passes over a few inputs, and the scan outputs are wired to
# their last flops only after it. Each port without a buffer of its own gets one here, kept
# from later repairs by dont_touch.

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set die [$block getDieArea]
set core [$block getCoreArea]

proc own_buffer {net direction} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [$net getBTermCount] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}
}

set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $direction ni {INPUT OUTPUT}} continue
  if {[string match clk* [$bterm getName]] || [own_buffer $net $direction]} continue

  # An unread input or an undriven output has nothing to buffer.
  if {$direction eq "INPUT"} {
    if {![$net getITermCount]} continue
    set near [[lindex [$net getITerms] 0] getInst]
  } else {
    if {[$net getFirstOutput] eq "NULL"} continue
    set near [[$net getFirstOutput] getInst]
  }

  # The port keeps its net, whose name the netlist gives the port, and the logic moves to a
  # new net on the other side of the buffer.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set logic_net [odb::dbNet_create $block ${name}_logic]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
  }

  # Spine-edge buffers stand at their port, so that the port wire stays short. The outer
  # edge lies over the macros, so buffers there stand beside the cell that they serve.
  # Detailed placement legalizes both.
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] < [$die xMax] / 2} {
    $buffer setLocation [$core xMin] [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
  } else {
    $buffer setLocation {*}[$near getLocation]
  }
  $buffer setPlacementStatus PLACED
  lappend added [$buffer getName]
}

global_connect
if {[llength $added]} {
  set_dont_touch [get_cells $added]
}
puts "Port buffers added: [llength $added]"
