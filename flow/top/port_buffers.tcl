# A buffer at every signal port that has none

# Port buffering passes over the inputs under case analysis (scan_mode, bist_mode), and the
# top scan ports are wired to their chains only after it. Each such port gets a buffer
# beside its pin, kept from later repairs by dont_touch.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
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
  if {$direction eq "INPUT" && ![$net getITermCount]} continue
  if {$direction eq "OUTPUT" && [$net getFirstOutput] eq "NULL"} continue

  # The port keeps its net, so that the netlist's port and net names stay one, and the cells
  # on it move to a new net behind the buffer.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner [odb::dbNet_create $block port_${name}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # inside the core, level with the pin
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added [$buffer getName]
}

global_connect
if {[llength $added]} {
  set_dont_touch [get_cells $added]
}
puts "Port buffers added: [llength $added]"
