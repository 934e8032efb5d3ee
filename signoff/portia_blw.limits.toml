# Portia-BLW specification limits: one macro, ASAP7, SS/TT/FF with 5% OCV

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.5 }

# clocks: compute 1.125 GHz, management 250 MHz, both at 100 MHz in scan shift

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888

[[timing.clock]]
name = ["mgmt_clk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# ports by edge

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 15

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained throughput: five decisions every compute cycle
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 5000

# forwarded packet words leave within three management cycles
[[goal]]
figure = "bench_forward_latency_cycles"
max = 3

# outline frozen at RTL freeze from 54% utilization: 197.91 by 97.2 um, never grows
[[goal]]
figure = "die_area_um2"
max = 19237.0
