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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n enters clk through reset_sync, which synchronizes both its assertion and its release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_level", "u_tap.abort_level"]
reason = "BIST start and abort are levels held in TAP registers, each passed to clk by its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "done crosses into tck alone, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail_macro", "u_mbist.fail_addr", "u_mbist.fail_background", "u_mbist.fail_element"]
reason = "pass and the result fields are written at least one clk cycle before done rises and hold until the next run starts; the TAP captures them only while the synchronized done is high"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes between clock-tree branches; they hold shift data for half a cycle and are transparent to nothing else"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[4]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[12]", "s_axis_tkeep[13]", "s_axis_tkeep[14]", "s_axis_tkeep[15]", "s_axis_tkeep[17]", "s_axis_tkeep[18]", "s_axis_tkeep[19]", "s_axis_tkeep[20]", "s_axis_tkeep[21]", "s_axis_tkeep[22]", "s_axis_tkeep[23]", "s_axis_tkeep[25]", "s_axis_tkeep[26]", "s_axis_tkeep[27]", "s_axis_tkeep[28]", "s_axis_tkeep[29]", "s_axis_tkeep[30]", "s_axis_tkeep[31]", "s_axis_tuser[1]"]
reason = "the interface takes slot i's valid from tkeep bit 8i alone and reserves tuser[1]; the other bits are ignored by definition"

# POWER
# Bumps at a 50 um pitch for each rail, VSS at (50i, 50j) and VDD at
# (25 + 50i, 25 + 50j) in block coordinates. Each 16 um pad feeds the M9 strap
# under it at three points 6 um apart, over the part of the pad inside the die.
# The straps are centred on the bump columns. Pads on the die's west edge have
# no M9 strap under them and feed nothing.
[power]
# Parallel BIST draws more than full insert load (run pw1: 260.0 against
# 243.9 mW on r16), so the IR limit is judged at the BIST run.
workload = "+test=bist"
mode = "func"
sources.VDD = [["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0], ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0], ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0], ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0], ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0], ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0], ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0], ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0], ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0], ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0], ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0], ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0], ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0], ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0], ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0], ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0], ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0], ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0], ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0], ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0], ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0], ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0], ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0], ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0], ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0], ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0], ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0], ["M9", 225.0, 269.0], ["M9", 225.0, 275.0], ["M9", 225.0, 281.0], ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0], ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0], ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0], ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0], ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0], ["M9", 275.0, 269.0], ["M9", 275.0, 275.0], ["M9", 275.0, 281.0]]
sources.VSS = [["M9", 50.0, 6.0], ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0], ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0], ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0], ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0], ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0], ["M9", 100.0, 6.0], ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0], ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0], ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0], ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0], ["M9", 150.0, 6.0], ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0], ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0], ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0], ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0], ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0], ["M9", 200.0, 6.0], ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0], ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0], ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0], ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0], ["M9", 200.0, 244.0], ["M9", 200.0, 250.0], ["M9", 200.0, 256.0], ["M9", 250.0, 6.0], ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0], ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0], ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0], ["M9", 250.0, 194.0], ["M9", 250.0, 200.0], ["M9", 250.0, 206.0], ["M9", 250.0, 244.0], ["M9", 250.0, 250.0], ["M9", 250.0, 256.0], ["M9", 300.0, 6.0], ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0], ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0], ["M9", 300.0, 194.0], ["M9", 300.0, 200.0], ["M9", 300.0, 206.0], ["M9", 300.0, 244.0], ["M9", 300.0, 250.0], ["M9", 300.0, 256.0]]
