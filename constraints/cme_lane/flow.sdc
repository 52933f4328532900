# CORE CLOCK
create_clock -name clk -period 969.697 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM's Liberty is typical only, so its arcs are derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TRANSITION
set_max_transition 200 [current_design]

# DRIVE AND LOAD
# The flow reads a copy of this file from its results folder, so it repeats the func constraints
# and sources only the port budget helper, by its full path.
source /opt/signoff/sdc.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT GROUPS
set data_inputs [get_ports -filter {direction == input} {rst_n in_* ctx_* cfg_*}]
set data_outputs [get_ports -filter {direction == output} {in_* ctx_* rec_* sts_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]

# DATA PORTS
# The top's register and the channel take 65% of the period, which leaves the lane one gate before its port flops.
set_input_delay {*}$outside -max [expr {0.65 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# SCAN PORTS
# Scan enable has no case analysis here, so that shift paths through the clock gates get hold repair too.
set_input_delay {*}$outside -max [expr {0.30 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
