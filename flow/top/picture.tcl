# Picture of the top, for openroad

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Slices and spine cells with the M7 wiring over them. The placed picture also shows the
# M8 and M9 grid, which covers everything else once the top is routed.
set layers {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(TOP_ROUTED)]} {
  lappend layers M8 M9
}
set hidden {}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(TOP_IMAGE)
