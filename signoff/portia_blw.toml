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
