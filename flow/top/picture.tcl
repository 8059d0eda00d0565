# Picture of the placed top, for openroad

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# slices, spine cells and the M7 to M9 grid over them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(TOP_IMAGE)
