# Register port crossings between clk_reg and clk_core, shared by every mode

# The request and the busy and done levels cross through two-flop
# synchronizers, and address, data and read data are held stable and
# qualified by them. We bound every crossing path to one core period so that
# the held words settle before the synchronized level that qualifies them, and
# we drop its hold check because the two clocks have no phase relation in
# functional use.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
