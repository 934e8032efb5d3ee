include = "signoff/portia_blw.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/rel12/flow/results/asap7/portia_blw/base"

[files]
synth = "build/eco1/synth/portia_blw.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# the status read swept by a compute reset, on the patched bench: the only
# answers allowed are OK with the snapshot captured before the reset and
# UNAVAILABLE with data 0
[[extra_bench]]
top = "portia_blw_tb"
files = ["build/eco1/src/tb/portia_blw_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bridge_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and stitched again from the clock tree as built"

# resets and crossings, as the specification's domain bridge and reset sections describe them

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_control.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the compute reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_clock_control.u_mgmt_reset_sync.stage1"]
modes = ["func"]
reason = "the management reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.u_core_reset_sync.stage2"]
to = ["u_domain_bridge.u_core_reset_sync.stage1"]
reason = "the management side takes the compute reset as a level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_domain_bridge.request", "u_domain_bridge.link_ready", "u_domain_bridge.ack"]
gated_by = ["u_clock_control.u_core_reset_sync.stage2", "u_clock_control.u_mgmt_reset_sync.stage2"]
reason = "request and acknowledge toggles and the link-ready level cross through two-flop synchronizers; the acknowledge's is reset by the management reset, and the compute reset leaves the other two running"

[[crossing]]
scheme = "qualified"
from = ["u_domain_bridge.transfer_cfg", "u_domain_bridge.transfer_index", "u_domain_bridge.transfer_op"]
reason = "the transfer register holds still from the request toggle until the acknowledge returns, and the compute side loads from it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_domain_bridge.capture"]
to = ["u_domain_bridge.status_data"]
reason = "the capture register is loaded before the acknowledge toggles, and the management side takes it only once the acknowledge has passed its synchronizer"

# release 1.2: release 1.1's function laid out anew in release 1.1's slot
[frozen]
start = "build/eco1/flow/results/asap7/portia_blw/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a new placement and clock tree of the same netlist function, in the slot of release 1.1: its ports, pin shapes, pin order, outline and the upper grid that repeats between stacked copies stay"

# the release's own targets
[[goal]]
figure = "cell_area_um2"
max = 7570

[[goal]]
figure = "power_mw"
max = 47.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# faults for the checks of release 1.2, each planted in the run's copy of the project and its build

[[fault]]
name = "rel12_pin_moved"
build = "python3 tests/faults/rel12_pin_moved.py"
fails = "frozen"
needs = ["build/rel12/flow/results/asap7/portia_blw/base/6_final.def"]
release = true

[[fault]]
name = "rel12_extra_hold_cells"
build = "python3 tests/faults/extra_hold_cells.py build/rel12/flow/results/asap7/portia_blw/base/6_final.v"
command = "make rel12-hold-cells $(for stage in 4_cts 5_1_grt 5_4_eco; do echo -o build/rel12/flow/results/asap7/portia_blw/base/$stage.cells.tsv; done)"
says = "hold-cells: FAIL"
needs = ["build/rel12/flow/results/asap7/portia_blw/base/6_final.v", "build/rel12/flow/results/asap7/portia_blw/base/4_cts.cells.tsv", "build/rel12/flow/results/asap7/portia_blw/base/5_1_grt.cells.tsv", "build/rel12/flow/results/asap7/portia_blw/base/5_4_eco.cells.tsv"]
release = true

[[fault]]
name = "rel12_chain_longer"
build = "python3 tests/faults/scan_chain_longer.py build/rel12/flow/results/asap7/portia_blw/base/6_final.def"
command = "make rel12-scan-links REL12_LATE_LINKS=100000"
says = "the compute chains differ by"
needs = ["build/rel12/flow/results/asap7/portia_blw/base/6_final.def", "build/rel12/flow/results/asap7/portia_blw/base/placed.def", "build/rel12/flow/results/asap7/portia_blw/base/6_final.spef"]
release = true

[[fault]]
name = "rel12_leaky_cells"
build = "python3 tests/faults/leaky_cells.py build/rel12/flow/results/asap7/portia_blw/base/6_final.def"
command = "make rel12-idle-ratio -o build/rel12/flow/results/asap7/portia_blw/base/6_final.def -o build/rel12/flow/results/asap7/portia_blw/base/6_final.v"
says = "idle-power: FAIL"
needs = ["build/rel12/flow/results/asap7/portia_blw/base/6_final.v", "build/rel12/flow/results/asap7/portia_blw/base/6_final.def", "build/rel12/flow/results/asap7/portia_blw/base/6_final.spef"]
release = true

[[fault]]
name = "rel12_sram_clock_late"
build = "make -f Makefile -f tests/faults/layout.mk fault-database FLOW_WORK=build/rel12/flow FAULT_SCRIPT=tests/faults/sram_clock_late.tcl"
command = "rm -f build/rel12/flow/checks/insertion_final.log && make rel12-sram-lead -o build/rel12/flow/results/asap7/portia_blw/base/6_final.def"
says = "sram-lead: FAIL"
needs = ["build/rel12/flow/results/asap7/portia_blw/base/6_final.odb", "build/rel12/flow/results/asap7/portia_blw/base/6_final.spef"]
release = true

[[fault]]
name = "rel12_leaky_cells_full_load"
build = "python3 tests/faults/leaky_cells.py build/rel12/flow/results/asap7/portia_blw/base/6_final.def"
command = "make rel12-idle-ratio -o build/rel12/flow/results/asap7/portia_blw/base/6_final.def -o build/rel12/flow/results/asap7/portia_blw/base/6_final.v"
says = "full-power: FAIL"
needs = ["build/rel12/flow/results/asap7/portia_blw/base/6_final.v", "build/rel12/flow/results/asap7/portia_blw/base/6_final.def", "build/rel12/flow/results/asap7/portia_blw/base/6_final.spef"]
release = true
