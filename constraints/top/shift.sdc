# Scan shift mode of qm_top, both clocks at 100 MHz in phase

set core_period 10000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set reg_period 10000.0
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

source constraints/top/crossings.sdc
