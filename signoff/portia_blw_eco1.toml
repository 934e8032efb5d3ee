include = "signoff/portia_blw.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/portia_blw.v"
def = "build/eco1/flow/results/asap7/portia_blw/base/6_final.def"
gds = "build/eco1/flow/results/asap7/portia_blw/base/6_final.gds"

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

# the release 1.1 ECO on the release 1.0 database
[frozen]
start = "build/flow/results/asap7/portia_blw/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the old cones of the changed status decode, read mux, capture register,
  # acknowledge and link-ready synchronizer, which drive nothing once the new
  # cones are in; from reports/5_4_eco1.rpt
  "_054782_", "_054844_", "_054845_", "_054846_", "_055113_", "_055116_",
  "_055117_", "_055118_", "_055141_", "_055142_", "_062783_", "_062784_",
  "_062785_", "_062786_", "_062787_", "_062788_", "_062789_", "_062790_",
  "_062791_", "_062792_", "_062793_", "_062794_", "_062795_", "_062796_",
  "_062797_", "_062798_", "_062799_", "_062800_", "_062801_", "_062802_",
  "_062803_", "_062804_", "_062805_", "_062806_", "_062807_", "_062808_",
  "_062809_", "_062810_", "_062811_", "_062812_", "_062813_", "_062814_",
  "_062815_", "_062816_", "_062817_", "_062818_", "_062819_", "_062820_",
  "_062821_", "_062822_", "_062823_", "_062824_", "_062825_", "_062826_",
  "_062827_", "_062828_", "_062829_", "_062830_", "_062831_", "_062924_",
  "_063221_", "_063222_", "_063224_", "_063360_", "_063442_", "_063450_",
  "_063459_", "_063460_", "_072652_", "_072653_",
  # the new registers: the clip count on the snapshots' clock gates and the
  # per-edge clip flag on a leaf net of the root gate's tree
  "u_far_tail.u_config.clip_count[0]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[10]$_SDFFE_PP0P_",
  "u_far_tail.u_config.clip_count[11]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[12]$_SDFFE_PP0P_",
  "u_far_tail.u_config.clip_count[13]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[14]$_SDFFE_PP0P_",
  "u_far_tail.u_config.clip_count[15]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[1]$_SDFFE_PP0P_",
  "u_far_tail.u_config.clip_count[2]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[3]$_SDFFE_PP0P_",
  "u_far_tail.u_config.clip_count[4]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[5]$_SDFFE_PP0P_",
  "u_far_tail.u_config.clip_count[6]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[7]$_SDFFE_PP0P_",
  "u_far_tail.u_config.clip_count[8]$_SDFFE_PP0P_", "u_far_tail.u_config.clip_count[9]$_SDFFE_PP0P_",
  "u_far_tail.u_config.frame_clipped$_SDFF_PP0_",
]
reason = "a functional ECO: the swept gates of the replaced cones leave the placement, and the new registers join the clock tree as sinks"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_moved"
max = 0

# faults for the checks that the ECO adds, each planted in the run's copy of the project and its build

[[fault]]
name = "eco_clock_on_root_gate"
build = "make -f Makefile -f tests/faults/layout.mk fault-database FLOW_WORK=build/eco1/flow FAULT_SCRIPT=tests/faults/eco_clock_root.tcl"
command = "make eco1-clocks"
says = "is on the root gate's output, ahead of the tree"
needs = ["build/eco1/flow/results/asap7/portia_blw/base/6_final.odb", "build/eco1/flow/results/asap7/portia_blw/base/6_final.spef", "build/eco1/flow/reports/asap7/portia_blw/base/5_4_eco1.rpt"]
release = true

[[fault]]
name = "eco_chains_unbalanced"
build = "python3 tests/faults/eco_chain_spread.py"
command = "make eco1-scan-shift"
says = "the compute chains differ by"
needs = ["build/eco1/flow/results/asap7/portia_blw/base/6_final.v", "build/eco1/flow/reports/asap7/portia_blw/base/5_4_eco1.rpt"]
release = true

[[fault]]
name = "eco_count_saturates"
build = "python3 tests/faults/eco1_count_saturates.py"
command = "make eco1-clip-count -o build/eco1/src/applied"
says = "CLIP COUNT FAIL"
needs = ["build/eco1/src/rtl/blw_far_config.sv"]

# hand-off of the released slot

[[fault]]
name = "handoff_pin_order_swapped"
build = "python3 tests/faults/pin_order_swap.py"
command = "make eco1-handoff-trial -o eco1-handoff"
says = "handoff-trial: pins: FAIL"
needs = ["build/eco1/handoff/portia_blw.lef", "build/eco1/handoff/portia_blw.v", "build/eco1/flow/results/asap7/portia_blw/base/6_final.def"]
release = true
