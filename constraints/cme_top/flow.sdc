# CORE CLOCK
create_clock -name clk -period 969.697 [get_ports clk]

# REGISTER INTERFACE CLOCK
# axi_clk comes from the same generator at half the rate, with its rising edges on every other clk edge,
# so both clocks are timed together and paths between them are ordinary synchronous paths.
create_clock -name axi_clk -period 1939.394 [get_ports axi_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TRANSITION
set_max_transition 200 [current_design]

# The flow reads a copy of this file from its results folder, so it repeats the func constraints
# and sources only the port budget procedure, by its full path.
source /opt/signoff/sdc.tcl

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# INGRESS
set core [at_mean_arrival clk]
set ingress [get_ports -filter {direction == input} {rst_n seg_*}]
set_input_delay {*}$core -max 440 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 440 [get_ports seg_ready]
set_output_delay {*}$core -min 0 [get_ports seg_ready]

# MATCH RECORDS
set_output_delay {*}$core -max 485 [get_ports match_*]
set_output_delay {*}$core -min 0 [get_ports match_*]

# REGISTER INTERFACE
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter {direction == input} {axi_rst_n s_axi_*}]
set axi_outputs [get_ports -filter {direction == output} {s_axi_*}]
set_input_delay {*}$axi -max 1050 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1050 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# SCAN PORTS
# Scan enable has no case analysis here, so that shift paths through the clock gates get hold repair too.
# Chain 23 shifts the axi_clk registers, so its ports are timed against axi_clk.
set core_period [get_property [get_clocks clk] period]
set axi_period [get_property [get_clocks axi_clk] period]
set core_scan_inputs [get_ports -filter {name != scan_in[23]} {scan_en scan_in*}]
set core_scan_outputs [get_ports -filter {name != scan_out[23]} scan_out*]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$axi -max [expr {0.30 * $axi_period}] [get_ports {scan_in[23]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$axi -max [expr {0.30 * $axi_period}] [get_ports {scan_out[23]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[23]}]

# SHIFT TIMING
# Scan enable changes only while the chains shift at 100 MHz, so its setup paths here get the
# shift period in whole cycles of clk, with hold kept at the launch edge for hold repair; in
# mission mode it is held low by case analysis and not timed.
set_multicycle_path -setup -start 10 -from [get_ports scan_en]
set_multicycle_path -hold -start 9 -from [get_ports scan_en]

# The scan data ports carry data only while the chains shift, so they get the shift period too.
# All scan inputs enter west of u_flow and all outputs leave east of it, so the east lanes' inputs
# and the west lanes' outputs go round u_flow: in one clk cycle they missed setup by 84 ps on the
# routed top. make scan-ports shows that these ports reach only scan flops' SI pins and are driven
# only by chains' last flops.
set core_scan_data [get_ports -filter {name != scan_in[23]} scan_in*]
set_multicycle_path -setup -start 10 -from $core_scan_data
set_multicycle_path -hold -start 9 -from $core_scan_data
set_multicycle_path -setup -end 10 -to $core_scan_outputs
set_multicycle_path -hold -end 9 -to $core_scan_outputs
set_multicycle_path -setup -start 5 -from [get_ports {scan_in[23]}]
set_multicycle_path -hold -start 4 -from [get_ports {scan_in[23]}]
set_multicycle_path -setup -end 5 -to [get_ports {scan_out[23]}]
set_multicycle_path -hold -end 4 -to [get_ports {scan_out[23]}]
