source /opt/signoff/sdc.tcl

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE PORTS
set core [at_mean_arrival clk]
set core_period [get_property [get_clocks clk] period]
set core_inputs [get_ports -filter {direction == input && name != scan_in[23]} {rst_n seg_* scan_en scan_in*}]
set core_outputs [get_ports -filter {direction == output && name != scan_out[23]} {seg_* match_* scan_out*}]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER INTERFACE PORTS
# Chain 23 shifts the axi_clk registers, so its ports are timed against axi_clk.
set axi [at_mean_arrival axi_clk]
set axi_period [get_property [get_clocks axi_clk] period]
set axi_inputs [get_ports -filter {direction == input} {axi_rst_n s_axi_* scan_in[23]}]
set axi_outputs [get_ports -filter {direction == output} {s_axi_* scan_out[23]}]
set_input_delay {*}$axi -max [expr {0.30 * $axi_period}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {0.30 * $axi_period}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
