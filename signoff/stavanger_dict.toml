include = "signoff/stavanger_dict.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/stavanger_dict.v"
def = "build/flow/results/asap7/stavanger_dict/base/6_final.def"
gds = "build/flow/results/asap7/stavanger_dict/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stavanger_dict.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stavanger_dict.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stavanger_dict.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/stavanger_dict.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/stavanger_dict.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
