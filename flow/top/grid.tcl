# Power grid of qm_top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# spine and channel cells
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# over the slices
# M7 straps cross the whole die and take the slices' M6 straps, and the M8
# and M9 mesh feeds them from the supply bumps above. Each slice draws about
# 60 mW through them, so each net has an M7 strap every 5.4 um, and M8 and M9
# straps as wide as the kit allows (2 um) every 10.8 um. With an M7 strap of
# each net every 10.8 um, the static drop at the slices was 3% of the supply.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 10.8 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The kit's rules want wider cut spacing than the default via arrays give
# between M6 and M7 and between M8 and M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slice supply pins, the M6 straps under M7
# The rows' halo beside the slices, given to this grid too, keeps the top's M6 straps about
# a micron clear of the slices' side edges. Without it they ran to 0.1 um from the outer
# edge, and the wires leaving the slices' M6 pins there had no room to turn down to M5.
define_pdn_grid -name slices -macro -cells qm_slice -voltage_domains CORE -halo {0.54 0 0.54 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
