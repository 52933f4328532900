source /opt/signoff/sdc.tcl

# DRIVE AND LOAD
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
set_input_delay {*}$outside -max [expr {0.30 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
