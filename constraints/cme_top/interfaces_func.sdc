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

# In mission mode scan enable is low, so the scan data ports carry no data and their setup is
# timed in the shift mode only. The partitions' timing views give their scan_in pins a setup
# check whatever scan enable holds. make scan-ports shows that every scan input reaches only scan
# flops' SI pins, whose SE pins scan_en drives, and that every scan output is driven only by a
# chain's last flop. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
