include = "signoff/wpe.limits.toml"
design = "design.json"

[files]
synth = "build/wpe/synth/wpe.v"
def = "build/wpe/final.def"
gds = "build/wpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpe_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the RTL ties scan_out low"
