# Top of an ECO'd slice
# The top's own cells, pins and wiring are those of the routed base top, read from its DEF
# around the ECO'd slice's abstract, which has the base's outline and pins.

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS ECO_TOP_START ECO_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_TOP_START)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
