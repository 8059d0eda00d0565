# Scan shift mode of qm_top, both clocks at 100 MHz in phase

set core_period 10000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set reg_period 10000.0
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# In shift the tester drives both clocks from one source in phase, so here they are one
# synchronous pair: every path between them keeps its setup and its hold check, with clock
# latency, and no crossing exception of the functional modes applies. The tester may put
# the two edges up to 2 ns apart at the pins (specification, Scan), which adds
# to the uncertainty between the clocks. The paths that shift uses between them are the
# first top chain's, through the lockup latches, which open while the launching clock is
# low and so give the capturing flop half a period of hold margin.
set phase_tolerance 2000.0
foreach {from to} {clk_core clk_reg clk_reg clk_core} {
  set_clock_uncertainty -from $from -to $to -setup [expr {36 + $phase_tolerance}]
  set_clock_uncertainty -from $from -to $to -hold [expr {8 + $phase_tolerance}]
}

# Shift holds the scan enable and the test mode on, so the chains are the only
# register paths and the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/top/environment.sdc

# tester, 3 ns on every pin
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

set core_in [get_ports {rst_core_n s*_enq_valid s*_enq_data[*] gnt*_valid gnt*_slice[*] gnt*_queue[*] bist_mode scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {s*_enq_ready s*_rel_valid s*_rel_ptr[*] gnt_credit[*] deq*_valid deq*_desc[*] bist_done bist_fail scan_out[*]}]
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

set reg_in [get_ports {rst_reg_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 3000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 3000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out


# Shift holds scan_en high, so every scan flop takes its scan input, and what reaches its D
# pin is not captured in this mode. The register port's crossing registers take their D
# pins from the other clock (the handshake levels into their synchronizers, the held
# address, data and direction, and the held read data). Those paths keep their setup check
# with clock latency, and their hold check is dropped, because no edge of this mode
# captures them and the 2 ns phase tolerance would otherwise be charged against them.
set reg_to_core_d [get_pins {u_reg_master.u_req_sync.stage1*/D u_reg_master.addr_q*/D u_reg_master.wdata_q*/D u_reg_master.write_q*/D}]
set_false_path -hold -from [get_clocks clk_reg] -to $reg_to_core_d
set core_to_reg_d [get_pins {u_reg_port.u_busy_sync.stage1*/D u_reg_port.u_done_sync.stage1*/D u_reg_port.rdata_q*/D}]
set_false_path -hold -from [get_clocks clk_core] -to $core_to_reg_d
