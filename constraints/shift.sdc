create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# scan_en is high while the chains shift, which also opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_mgmt [at_mean_arrival mgmt_clk]

# compute ports and scan chains 0 to 6
set compute_inputs [get_ports {eq_sample* eq_idle_req scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_outputs [get_ports {dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 1800 $compute_inputs
set_input_delay {*}$outside -min 0 $compute_inputs
set_output_delay {*}$outside -max 1800 $compute_outputs
set_output_delay {*}$outside -min 0 $compute_outputs

# management ports and scan chain 7
set management_inputs [get_ports {pkt_in_data* pkt_in_valid pkt_in_start pkt_in_end pkt_out_ready scan_in[7]}]
set management_outputs [get_ports {pkt_out_data* pkt_out_valid pkt_out_start pkt_out_end pkt_in_ready scan_out[7]}]
set_input_delay {*}$outside_mgmt -max 1800 $management_inputs
set_input_delay {*}$outside_mgmt -min 0 $management_inputs
set_output_delay {*}$outside_mgmt -max 1800 $management_outputs
set_output_delay {*}$outside_mgmt -min 0 $management_outputs
