# Before the clock tree

# The platform's clock wire (51 ohm/um) is an average of all layers. The tree is routed on M4
# to M6, so its wires are estimated as M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the clock
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the
# registers, and hold repair would then pay for it at every SRAM input. The pins are taken off
# here and hung on the register tree once it stands (clock_repair.tcl).
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne "NULL"} {
      lappend clock_nets $net
    }
  }
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the clock: [llength $::sram_clock_pins]"
if {![llength $::sram_clock_pins]} {
  error "clock_prepare.tcl: no SRAM clock pin found on a clock net"
}
