# Scan capture mode of qm_top, one clock pulsed at 100 MHz

set core_period 10000.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set reg_period 10000.0
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Capture holds the test mode on and the scan enable off, so every scan flop takes its
# functional input, the collars pass the functional side and the resets come from their pins.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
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

# Each capture pulses one clock alone (specification, Scan test): the tester drives the two
# clock pins apart in capture, and the pattern simulation asserts on every pattern that only
# the called procedure's clock pulses and that no flop of the other clock sees an edge. A path
# between the clocks is therefore launched by the last shift edge and captured a period or
# more later by the other clock's pulse, never by an edge of the same cycle. It keeps a bound
# of one period, without clock latency, and loses its hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
