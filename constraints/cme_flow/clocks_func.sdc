# CORE CLOCK
create_clock -name clk -period 969.697 [get_ports clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
