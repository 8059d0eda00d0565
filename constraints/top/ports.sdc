# Port budgets of the func and bist modes, counted from the mean clock
# arrival at the registers

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# ingress pipes, abutting
set pipe_in [get_ports {s*_enq_valid s*_enq_data[*]}]
set_input_delay {*}$core -max 540 $pipe_in
set_input_delay {*}$core -min 0 $pipe_in
set pipe_out [get_ports {s*_enq_ready s*_rel_valid s*_rel_ptr[*]}]
set_output_delay {*}$core -max 540 $pipe_out
set_output_delay {*}$core -min 0 $pipe_out

# scheduler, distant
set grant_in [get_ports {gnt*_valid gnt*_slice[*] gnt*_queue[*]}]
set_input_delay {*}$core -max 660 $grant_in
set_input_delay {*}$core -min 0 $grant_in
set_output_delay {*}$core -max 660 [get_ports {gnt_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {gnt_credit[*]}]

# cell builders, abutting
set lane_out [get_ports {deq*_valid deq*_desc[*]}]
set_output_delay {*}$core -max 480 $lane_out
set_output_delay {*}$core -min 0 $lane_out

# register port
set request_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 2000 $request_in
set_input_delay {*}$reg -min 0 $request_in
set answer_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 2000 $answer_out
set_output_delay {*}$reg -min 0 $answer_out

# test and status pins, half a core period
set test_in [get_ports {bist_mode scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {$core_period / 2}] $test_in
set_input_delay {*}$core -min 0 $test_in
set test_out [get_ports {bist_done bist_fail scan_out[*]}]
set_output_delay {*}$core -max [expr {$core_period / 2}] $test_out
set_output_delay {*}$core -min 0 $test_out

# Scan data moves only while shifting. The slices' timing views carry their scan pins'
# arcs without the scan enable that selects them, and inside every slice that enable is
# scan_en, held low in this mode, so the slice scan pins are not timed here. The top's own
# chains are timed, because their flops keep the enable in their arcs.
set_false_path -from [get_ports {scan_in[*]}] -to [get_pins {u_slice*/scan_in[*]}]
set_false_path -through [get_pins {u_slice*/scan_out[*]}] -to [get_ports {scan_out[*]}]

# resets, synchronized in their own domain
set_input_delay {*}$core -max [expr {$core_period / 2}] [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg -max [expr {$reg_period / 2}] [get_ports rst_reg_n]
set_input_delay {*}$reg -min 0 [get_ports rst_reg_n]
