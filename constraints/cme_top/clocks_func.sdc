# CORE CLOCK
create_clock -name clk -period 969.697 [get_ports clk]

# REGISTER INTERFACE CLOCK
# axi_clk comes from the same generator at half the rate, with its rising edges on every other clk edge,
# so both clocks are timed together and paths between them are ordinary synchronous paths.
create_clock -name axi_clk -period 1939.394 [get_ports axi_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
