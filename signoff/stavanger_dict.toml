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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[4]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[12]", "s_axis_tkeep[13]", "s_axis_tkeep[14]", "s_axis_tkeep[15]", "s_axis_tkeep[17]", "s_axis_tkeep[18]", "s_axis_tkeep[19]", "s_axis_tkeep[20]", "s_axis_tkeep[21]", "s_axis_tkeep[22]", "s_axis_tkeep[23]", "s_axis_tkeep[25]", "s_axis_tkeep[26]", "s_axis_tkeep[27]", "s_axis_tkeep[28]", "s_axis_tkeep[29]", "s_axis_tkeep[30]", "s_axis_tkeep[31]", "s_axis_tuser[1]"]
reason = "the interface takes slot i's valid from tkeep bit 8i alone and reserves tuser[1]; the other bits are ignored by definition"
