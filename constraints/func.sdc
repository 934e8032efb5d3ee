create_clock -name clk -period 888 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

# scan_en is low in operation, which also turns off the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_mgmt [at_mean_arrival mgmt_clk]

# west: samples and idle request
set sample_inputs [get_ports {eq_sample* eq_idle_req}]
set_input_delay {*}$outside -max 355 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs

# east: decisions and errors
set decision_outputs [get_ports dec_*]
set_output_delay {*}$outside -max 445 $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs

# north and south: packet stream
# 2.0 ns is tighter than the specification's 1.8 ns, because the registered paths of two stacked copies, out of the south pins of one and into the north pins of the next, must add up to one management period
set packet_inputs [get_ports {pkt_in_data* pkt_in_valid pkt_in_start pkt_in_end pkt_out_ready}]
set packet_outputs [get_ports {pkt_out_data* pkt_out_valid pkt_out_start pkt_out_end pkt_in_ready}]
set_input_delay {*}$outside_mgmt -max 2000 $packet_inputs
set_input_delay {*}$outside_mgmt -min 0 $packet_inputs
set_output_delay {*}$outside_mgmt -max 2000 $packet_outputs
set_output_delay {*}$outside_mgmt -min 0 $packet_outputs

# scan chains 0 to 6 run through the compute domain, chain 7 through the management domain
set compute_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 1800 $compute_scan_inputs
set_input_delay {*}$outside -min 0 $compute_scan_inputs
set_output_delay {*}$outside -max 1800 $compute_scan_outputs
set_output_delay {*}$outside -min 0 $compute_scan_outputs

set_input_delay {*}$outside_mgmt -max 1800 [get_ports {scan_in[7]}]
set_input_delay {*}$outside_mgmt -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_mgmt -max 1800 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_mgmt -min 0 [get_ports {scan_out[7]}]

# 1.8 ns is longer than the compute period, and with scan_en low no register takes scan_in, so the compute chain inputs keep only their hold checks
# (the placed netlist is proved equal to the RTL, which reads no scan_in, with scan_en held low)
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
# with scan_en low the compute chain outputs carry no data that anyone takes, so they keep only their hold checks
set_false_path -setup -to $compute_scan_outputs
