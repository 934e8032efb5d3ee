set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 15 [get_ports dec_*]

# resets
# rst_n is asynchronous and meets only the first flop of its two-flop synchronizer, so its wire is held to one compute period
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# mgmt_rst_n is asynchronous and meets only the first flop of its two-flop synchronizer, so its wire is held to one management period
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# the synchronizer takes mgmt_rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports mgmt_rst_n]
# the compute reset enters a two-flop synchronizer in the management domain, so its wire is held to one management period
set_max_delay 4000 -ignore_clock_latency -from [get_cells u_clock_control.u_core_reset_sync.stage2*] -to [get_clocks mgmt_clk]
# that synchronizer takes the compute reset at any time, so the crossing has no hold check
set_false_path -hold -from [get_cells u_clock_control.u_core_reset_sync.stage2*] -to [get_clocks mgmt_clk]

# management to compute
# the request toggle and link-ready level enter two-flop synchronizers, so their wires are held to one compute period
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_domain_bridge.request* u_domain_bridge.link_ready*}] -to [get_clocks clk]
# the synchronizers take them at any time, so these crossings have no hold check
set_false_path -hold -from [get_cells {u_domain_bridge.request* u_domain_bridge.link_ready*}] -to [get_clocks clk]
# the transfer register holds still from the request toggle until the acknowledge returns and is read only after the request has passed its synchronizer, so one compute period bounds its skew
set_max_delay 888 -ignore_clock_latency -from [get_cells {u_domain_bridge.transfer_op* u_domain_bridge.transfer_index* u_domain_bridge.transfer_cfg*}] -to [get_clocks clk]
# the transfer register is held while the compute side reads it, so it has no hold check
set_false_path -hold -from [get_cells {u_domain_bridge.transfer_op* u_domain_bridge.transfer_index* u_domain_bridge.transfer_cfg*}] -to [get_clocks clk]

# compute to management
# the acknowledge toggle enters a two-flop synchronizer, so its wire is held to one management period
set_max_delay 4000 -ignore_clock_latency -from [get_cells u_domain_bridge.ack*] -to [get_clocks mgmt_clk]
# the synchronizer takes it at any time, so the crossing has no hold check
set_false_path -hold -from [get_cells u_domain_bridge.ack*] -to [get_clocks mgmt_clk]
# the capture register is loaded with the acknowledge toggle and read only after the toggle has passed its synchronizer, so one management period bounds its skew
set_max_delay 4000 -ignore_clock_latency -from [get_cells u_domain_bridge.capture*] -to [get_clocks mgmt_clk]
# the capture register is held while the management side reads it, so it has no hold check
set_false_path -hold -from [get_cells u_domain_bridge.capture*] -to [get_clocks mgmt_clk]
