# Port budgets of qm_slice, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# enqueue and release (abutting ingress pipe)
set enqueue_inputs [get_ports {enq_valid enq_data[*]}]
set enqueue_outputs [get_ports {enq_ready rel_valid rel_ptr[*]}]
set_input_delay {*}$outside -max $enqueue_delay $enqueue_inputs
# At the top an enqueue input may arrive up to $enqueue_early before the slice's own mean
# clock arrival (Moguer-QM specification, section Port budgets), so the slice holds it.
set_input_delay {*}$outside -min [expr {-$enqueue_early}] $enqueue_inputs
set_output_delay {*}$outside -max $enqueue_delay $enqueue_outputs
set_output_delay {*}$outside -min 0 $enqueue_outputs

# grants and descriptor lanes (spine)
set grant_inputs [get_ports {gnt_valid[*] gnt_queue[*]}]
set grant_outputs [get_ports {gnt_credit deq_valid deq_desc[*]}]
set_input_delay {*}$outside -max $spine_delay $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs
set_output_delay {*}$outside -max $spine_delay $grant_outputs
set_output_delay {*}$outside -min 0 $grant_outputs

# register bus (spine)
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max $spine_delay $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max $spine_delay $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# reset, slice number and status (spine)
set control_inputs [get_ports {rst_n slice_id[*] slot_phase}]
set_input_delay {*}$outside -max $spine_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $spine_delay [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# BIST and scan (spine)
set test_inputs [get_ports {bist_mode bist_start scan_mode scan_en scan_in[*]}]
set test_outputs [get_ports {bist_done bist_fail scan_out[*]}]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_delay $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
