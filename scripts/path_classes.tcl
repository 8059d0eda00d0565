# Worst setup slack at SS of each class of paths of a routed level, for the run records.
# Run by openroad with NETLIST (the sign-off run's layout/final.v), SPEF (its SS extraction,
# whose names match that netlist's), SDC (the mode's
# constraints), TOP (the design), FLOW_HOME and, for the top, SLICE_LIB (the slice's SS view) set.
# A class is a set of start and end points; each line gives the class, its worst slack in ps
# and the path's start and end. A class that matches no path prints "no path" and fails.

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {R L SL} {
  foreach file [glob $nldm/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
set srams {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $srams {
  read_liberty $nldm/$macro.lib
}
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
# the tree is built, so the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set design $::env(TOP)
if {$design eq "qm_slice"} {
  set classes [list \
    "enqueue inputs"          [list -from [get_ports {enq_valid enq_data[*]}]] \
    "register bus inputs"     [list -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]] \
    "grant inputs"            [list -from [get_ports {gnt_valid[*] gnt_queue[*]}]] \
    "control inputs"          [list -from [get_ports {rst_n slice_id[*] slot_phase}]] \
    "SRAM writes"             [list -to [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]] \
    "SRAM reads"              [list -from [get_cells -hierarchical -filter "ref_name =~ fake*"]] \
    "outputs"                 [list -to [all_outputs]] \
    "register to register"    [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  ]
} else {
  set slices [get_cells u_slice*]
  set classes [list \
    "pipe inputs into slices" [list -from [get_ports {s*_enq_valid s*_enq_data[*]}]] \
    "slices to pipe outputs"  [list -to [get_ports {s*_enq_ready s*_rel_valid s*_rel_ptr[*]}]] \
    "grant inputs"            [list -from [get_ports {gnt*_valid gnt*_slice[*] gnt*_queue[*]}]] \
    "credits out"             [list -to [get_ports {gnt_credit[*]}]] \
    "descriptor lanes out"    [list -to [get_ports {deq*_valid deq*_desc[*]}]] \
    "spine into slices"       [list -from [all_registers -clock_pins] -to $slices] \
    "slices into spine"       [list -from $slices -to [all_registers -data_pins]] \
    "register port"           [list -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]] \
    "spine register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  ]
}

set failed 0
foreach {name selection} $classes {
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts [format "%-28s no path" $name]
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-28s %8.1f ps  %s -> %s" $name [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$failed} {
  exit 1
}
