# Clocks at full rate, shared by the func and bist modes

set core_period 1137.7
create_clock -name clk_core -period $core_period [get_ports clk_core]

set reg_period 5000.0
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
