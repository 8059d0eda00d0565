# Verilog netlist of a placed or routed DEF, for the netlist checks and simulations
# Tap, filler and decap cells carry no logic and are left out.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(MACRO_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

read_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
