include = "signoff/portia_blw.limits.toml"
design = "design.json"

[files]
synth = "build/synth/portia_blw.v"
def = "build/flow/results/asap7/portia_blw/base/6_final.def"
gds = "build/flow/results/asap7/portia_blw/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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
reason = "request and acknowledge toggles and the link-ready level cross through two-flop synchronizers, each reset by the reset of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_domain_bridge.transfer_cfg", "u_domain_bridge.transfer_index", "u_domain_bridge.transfer_op"]
reason = "the transfer register holds still from the request toggle until the acknowledge returns, and the compute side loads from it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_domain_bridge.capture"]
to = ["u_domain_bridge.status_data"]
reason = "the capture register is loaded before the acknowledge toggles, and the management side takes it only once the acknowledge has passed its synchronizer; in this release that does not hold when a compute reset clears the capture register and the acknowledge during a read, so the management side can take the register as it clears; releases 1.1 and 1.3 carry the repair"

# faults for the project's own checks, each planted in the run's copy of the project and its build
# the commands hold make off the layout and views they read with -o, so that no flow stage runs again

# model and vectors

[[fault]]
name = "model_estimate_rounding"
patch = "tests/faults/estimate_rounding.patch"
command = "make model-test"
says = "FAIL test_estimate_rounds_half_up"

[[fault]]
name = "vectors_slicer_tie"
patch = "tests/faults/slicer_tie.patch"
command = "make check-vectors"
says = "differs from the model's"

# synthesized netlist and RTL

[[fault]]
name = "xcheck_packet_reset"
patch = "tests/faults/packet_reset.patch"
command = "make xcheck XCHECK_NETLISTS=synth=build/synth/portia_blw.v"
says = "xcheck: FAIL rtl: XCHECK FAIL"
needs = ["build/synth/portia_blw.v"]

[[fault]]
name = "slvt_library"
build = "python3 tests/faults/slvt_library.py"
command = "make slvt-share NETLIST=build/synth/portia_blw.v"
says = "slvt-share: FAIL SLVT"
needs = ["build/synth/portia_blw.v"]

# routed layout

[[fault]]
name = "insertion_clock_delay_cell"
build = "make -f Makefile -f tests/faults/layout.mk fault-database FAULT_SCRIPT=tests/faults/clock_delay_cell.tcl"
command = "rm -f build/flow/checks/insertion_final.log && make insertion-delay-routed -o build/flow/results/asap7/portia_blw/base/6_final.def"
says = "insertion: FAIL insertion delay"
needs = ["build/flow/results/asap7/portia_blw/base/6_final.odb", "build/flow/results/asap7/portia_blw/base/6_final.spef"]
release = true

[[fault]]
name = "scan_link_cut"
build = "python3 tests/faults/scan_link.py"
command = "make scan-shift NETLIST=build/flow/results/asap7/portia_blw/base/6_final.v"
says = "scan flops are in the chains"
needs = ["build/flow/results/asap7/portia_blw/base/6_final.v"]
release = true

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/scan_enable.py"
command = "make scan-shift NETLIST=build/flow/results/asap7/portia_blw/base/6_final.v"
says = "did not flush"
needs = ["build/flow/results/asap7/portia_blw/base/6_final.v"]
release = true

[[fault]]
name = "idle_leaky_cells"
build = "python3 tests/faults/leaky_cells.py"
command = "make idle-ratio NETLIST=build/flow/results/asap7/portia_blw/base/6_final.v DEF=build/flow/results/asap7/portia_blw/base/6_final.def"
says = "idle-ratio: FAIL"
needs = ["build/flow/results/asap7/portia_blw/base/6_final.v", "build/flow/results/asap7/portia_blw/base/6_final.def", "build/flow/results/asap7/portia_blw/base/6_final.spef"]
release = true

[[fault]]
name = "utilization_outline_narrowed"
patch = "tests/faults/outline_narrowed.patch"
command = "make utilization DEF=build/flow/results/asap7/portia_blw/base/6_final.def"
says = "is not the outline's"
needs = ["build/flow/results/asap7/portia_blw/base/6_final.def"]
release = true

# views and stacking

[[fault]]
name = "liberty_arc_moved"
build = "python3 tests/faults/liberty_arc.py"
command = "rm -f build/views/arcs/model_*.tsv && make check-liberty -o build/views/portia_blw.v -o build/views/portia_blw.lef $(for file in build/views/portia_blw_*.lib build/views/portia_blw_*.spef build/views/arcs/netlist_*.tsv; do echo -o $file; done)"
says = "FAIL pkt_out_valid late rise mgmt_clk: model slack"
needs = ["build/views/portia_blw.v", "build/views/portia_blw_ss.spef", "build/views/portia_blw_tt.spef", "build/views/portia_blw_ff.spef"]
release = true

[[fault]]
name = "stack_pin_off_track"
build = "python3 tests/faults/stack_pin.py"
command = "make check-stack -o build/views/portia_blw.lef -o build/views/portia_blw.v -o build/views/portia_blw_ss.lib -o build/views/portia_blw_tt.lib -o build/views/portia_blw_ff.lib"
says = "do not line up"
needs = ["build/views/portia_blw.lef", "build/views/portia_blw.v"]
release = true

# placed layout, as CI checks it

[[fault]]
name = "floorplan_pin_edge"
build = "make -f Makefile -f tests/faults/layout.mk fault-database FAULT_SCRIPT=tests/faults/pin_edge.tcl"
command = "make check-floorplan -o build/flow/results/asap7/portia_blw/base/3_place.odb"
says = "pkt_in_valid is on the west edge on M4, expected north"
needs = ["build/flow/results/asap7/portia_blw/base/3_place.odb"]
release = true

[[fault]]
name = "floorplan_sram_turned"
build = "make -f Makefile -f tests/faults/layout.mk fault-database FAULT_SCRIPT=tests/faults/sram_turned.tcl"
command = "make check-floorplan -o build/flow/results/asap7/portia_blw/base/3_place.odb"
says = "FAIL south control pins face the band between the rows"
needs = ["build/flow/results/asap7/portia_blw/base/3_place.odb"]
release = true
