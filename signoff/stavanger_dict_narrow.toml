# STAVANGER-DICT derivative for a narrow slot (OUTLINE=narrow). Written by
# scripts/grade_config.py from signoff/stavanger_dict.toml: edit that file and run make
# grade-config. Its power sources come from make OUTLINE=narrow sources.
include = "signoff/stavanger_dict.limits.toml"
design = "design.json"
patience = 3

# The power workload: bist, or full_insert with -D workload=full_insert
[vars]
workload = "bist"

[files]
synth = "build/synth/stavanger_dict.v"
def = "build/narrow/flow/results/asap7/stavanger_dict/base/6_final.def"
gds = "build/narrow/flow/results/asap7/stavanger_dict/base/6_final.gds"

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
# (25 + 50i, 25 + 50j) in block coordinates, with 16 um pads. Each pad feeds
# every M9 strap of its own rail whose centre line lies under the part of the
# pad inside the die, at points 2 um apart along the strap. make sources writes
# the lists below from the bump rule in flow/config.mk, and make checks holds
# them to the supply pins of the placed design.
[power]
# Parallel BIST draws more than full insert load (run pw2 on r17: 185.3 against
# 169.1 mW), so the IR limit is judged at the BIST run. make signoff measures
# both.
workload = "+test=$workload"
mode = "func"
sources.VDD = [["M9", 17.857, 19.0], ["M9", 17.857, 21.0], ["M9", 17.857, 23.0], ["M9", 17.857, 25.0], ["M9", 17.857, 27.0], ["M9", 17.857, 29.0], ["M9", 17.857, 31.0], ["M9", 17.857, 69.0], ["M9", 17.857, 71.0], ["M9", 17.857, 73.0], ["M9", 17.857, 75.0], ["M9", 17.857, 77.0], ["M9", 17.857, 79.0], ["M9", 17.857, 81.0], ["M9", 17.857, 119.0], ["M9", 17.857, 121.0], ["M9", 17.857, 123.0], ["M9", 17.857, 125.0], ["M9", 17.857, 127.0], ["M9", 17.857, 129.0], ["M9", 17.857, 131.0], ["M9", 17.857, 169.0], ["M9", 17.857, 171.0], ["M9", 17.857, 173.0], ["M9", 17.857, 175.0], ["M9", 17.857, 177.0], ["M9", 17.857, 179.0], ["M9", 17.857, 181.0], ["M9", 17.857, 219.0], ["M9", 17.857, 221.0], ["M9", 17.857, 223.0], ["M9", 17.857, 225.0], ["M9", 17.857, 227.0], ["M9", 17.857, 229.0], ["M9", 17.857, 231.0], ["M9", 17.857, 269.0], ["M9", 17.857, 271.0], ["M9", 17.857, 273.0], ["M9", 17.857, 275.0], ["M9", 17.857, 277.0], ["M9", 17.857, 279.0], ["M9", 17.857, 281.0], ["M9", 17.857, 319.0], ["M9", 17.857, 321.0], ["M9", 17.857, 323.0], ["M9", 17.857, 325.0], ["M9", 17.857, 327.0], ["M9", 17.857, 329.0], ["M9", 17.857, 331.0], ["M9", 25.0, 19.0], ["M9", 25.0, 21.0], ["M9", 25.0, 23.0], ["M9", 25.0, 25.0], ["M9", 25.0, 27.0], ["M9", 25.0, 29.0], ["M9", 25.0, 31.0], ["M9", 25.0, 69.0], ["M9", 25.0, 71.0], ["M9", 25.0, 73.0], ["M9", 25.0, 75.0], ["M9", 25.0, 77.0], ["M9", 25.0, 79.0], ["M9", 25.0, 81.0], ["M9", 25.0, 119.0], ["M9", 25.0, 121.0], ["M9", 25.0, 123.0], ["M9", 25.0, 125.0], ["M9", 25.0, 127.0], ["M9", 25.0, 129.0], ["M9", 25.0, 131.0], ["M9", 25.0, 169.0], ["M9", 25.0, 171.0], ["M9", 25.0, 173.0], ["M9", 25.0, 175.0], ["M9", 25.0, 177.0], ["M9", 25.0, 179.0], ["M9", 25.0, 181.0], ["M9", 25.0, 219.0], ["M9", 25.0, 221.0], ["M9", 25.0, 223.0], ["M9", 25.0, 225.0], ["M9", 25.0, 227.0], ["M9", 25.0, 229.0], ["M9", 25.0, 231.0], ["M9", 25.0, 269.0], ["M9", 25.0, 271.0], ["M9", 25.0, 273.0], ["M9", 25.0, 275.0], ["M9", 25.0, 277.0], ["M9", 25.0, 279.0], ["M9", 25.0, 281.0], ["M9", 25.0, 319.0], ["M9", 25.0, 321.0], ["M9", 25.0, 323.0], ["M9", 25.0, 325.0], ["M9", 25.0, 327.0], ["M9", 25.0, 329.0], ["M9", 25.0, 331.0], ["M9", 32.143, 19.0], ["M9", 32.143, 21.0], ["M9", 32.143, 23.0], ["M9", 32.143, 25.0], ["M9", 32.143, 27.0], ["M9", 32.143, 29.0], ["M9", 32.143, 31.0], ["M9", 32.143, 69.0], ["M9", 32.143, 71.0], ["M9", 32.143, 73.0], ["M9", 32.143, 75.0], ["M9", 32.143, 77.0], ["M9", 32.143, 79.0], ["M9", 32.143, 81.0], ["M9", 32.143, 119.0], ["M9", 32.143, 121.0], ["M9", 32.143, 123.0], ["M9", 32.143, 125.0], ["M9", 32.143, 127.0], ["M9", 32.143, 129.0], ["M9", 32.143, 131.0], ["M9", 32.143, 169.0], ["M9", 32.143, 171.0], ["M9", 32.143, 173.0], ["M9", 32.143, 175.0], ["M9", 32.143, 177.0], ["M9", 32.143, 179.0], ["M9", 32.143, 181.0], ["M9", 32.143, 219.0], ["M9", 32.143, 221.0], ["M9", 32.143, 223.0], ["M9", 32.143, 225.0], ["M9", 32.143, 227.0], ["M9", 32.143, 229.0], ["M9", 32.143, 231.0], ["M9", 32.143, 269.0], ["M9", 32.143, 271.0], ["M9", 32.143, 273.0], ["M9", 32.143, 275.0], ["M9", 32.143, 277.0], ["M9", 32.143, 279.0], ["M9", 32.143, 281.0], ["M9", 32.143, 319.0], ["M9", 32.143, 321.0], ["M9", 32.143, 323.0], ["M9", 32.143, 325.0], ["M9", 32.143, 327.0], ["M9", 32.143, 329.0], ["M9", 32.143, 331.0], ["M9", 67.858, 19.0], ["M9", 67.858, 21.0], ["M9", 67.858, 23.0], ["M9", 67.858, 25.0], ["M9", 67.858, 27.0], ["M9", 67.858, 29.0], ["M9", 67.858, 31.0], ["M9", 67.858, 69.0], ["M9", 67.858, 71.0], ["M9", 67.858, 73.0], ["M9", 67.858, 75.0], ["M9", 67.858, 77.0], ["M9", 67.858, 79.0], ["M9", 67.858, 81.0], ["M9", 67.858, 119.0], ["M9", 67.858, 121.0], ["M9", 67.858, 123.0], ["M9", 67.858, 125.0], ["M9", 67.858, 127.0], ["M9", 67.858, 129.0], ["M9", 67.858, 131.0], ["M9", 67.858, 169.0], ["M9", 67.858, 171.0], ["M9", 67.858, 173.0], ["M9", 67.858, 175.0], ["M9", 67.858, 177.0], ["M9", 67.858, 179.0], ["M9", 67.858, 181.0], ["M9", 67.858, 219.0], ["M9", 67.858, 221.0], ["M9", 67.858, 223.0], ["M9", 67.858, 225.0], ["M9", 67.858, 227.0], ["M9", 67.858, 229.0], ["M9", 67.858, 231.0], ["M9", 67.858, 269.0], ["M9", 67.858, 271.0], ["M9", 67.858, 273.0], ["M9", 67.858, 275.0], ["M9", 67.858, 277.0], ["M9", 67.858, 279.0], ["M9", 67.858, 281.0], ["M9", 67.858, 319.0], ["M9", 67.858, 321.0], ["M9", 67.858, 323.0], ["M9", 67.858, 325.0], ["M9", 67.858, 327.0], ["M9", 67.858, 329.0], ["M9", 67.858, 331.0], ["M9", 75.001, 19.0], ["M9", 75.001, 21.0], ["M9", 75.001, 23.0], ["M9", 75.001, 25.0], ["M9", 75.001, 27.0], ["M9", 75.001, 29.0], ["M9", 75.001, 31.0], ["M9", 75.001, 69.0], ["M9", 75.001, 71.0], ["M9", 75.001, 73.0], ["M9", 75.001, 75.0], ["M9", 75.001, 77.0], ["M9", 75.001, 79.0], ["M9", 75.001, 81.0], ["M9", 75.001, 119.0], ["M9", 75.001, 121.0], ["M9", 75.001, 123.0], ["M9", 75.001, 125.0], ["M9", 75.001, 127.0], ["M9", 75.001, 129.0], ["M9", 75.001, 131.0], ["M9", 75.001, 169.0], ["M9", 75.001, 171.0], ["M9", 75.001, 173.0], ["M9", 75.001, 175.0], ["M9", 75.001, 177.0], ["M9", 75.001, 179.0], ["M9", 75.001, 181.0], ["M9", 75.001, 219.0], ["M9", 75.001, 221.0], ["M9", 75.001, 223.0], ["M9", 75.001, 225.0], ["M9", 75.001, 227.0], ["M9", 75.001, 229.0], ["M9", 75.001, 231.0], ["M9", 75.001, 269.0], ["M9", 75.001, 271.0], ["M9", 75.001, 273.0], ["M9", 75.001, 275.0], ["M9", 75.001, 277.0], ["M9", 75.001, 279.0], ["M9", 75.001, 281.0], ["M9", 75.001, 319.0], ["M9", 75.001, 321.0], ["M9", 75.001, 323.0], ["M9", 75.001, 325.0], ["M9", 75.001, 327.0], ["M9", 75.001, 329.0], ["M9", 75.001, 331.0], ["M9", 82.144, 19.0], ["M9", 82.144, 21.0], ["M9", 82.144, 23.0], ["M9", 82.144, 25.0], ["M9", 82.144, 27.0], ["M9", 82.144, 29.0], ["M9", 82.144, 31.0], ["M9", 82.144, 69.0], ["M9", 82.144, 71.0], ["M9", 82.144, 73.0], ["M9", 82.144, 75.0], ["M9", 82.144, 77.0], ["M9", 82.144, 79.0], ["M9", 82.144, 81.0], ["M9", 82.144, 119.0], ["M9", 82.144, 121.0], ["M9", 82.144, 123.0], ["M9", 82.144, 125.0], ["M9", 82.144, 127.0], ["M9", 82.144, 129.0], ["M9", 82.144, 131.0], ["M9", 82.144, 169.0], ["M9", 82.144, 171.0], ["M9", 82.144, 173.0], ["M9", 82.144, 175.0], ["M9", 82.144, 177.0], ["M9", 82.144, 179.0], ["M9", 82.144, 181.0], ["M9", 82.144, 219.0], ["M9", 82.144, 221.0], ["M9", 82.144, 223.0], ["M9", 82.144, 225.0], ["M9", 82.144, 227.0], ["M9", 82.144, 229.0], ["M9", 82.144, 231.0], ["M9", 82.144, 269.0], ["M9", 82.144, 271.0], ["M9", 82.144, 273.0], ["M9", 82.144, 275.0], ["M9", 82.144, 277.0], ["M9", 82.144, 279.0], ["M9", 82.144, 281.0], ["M9", 82.144, 319.0], ["M9", 82.144, 321.0], ["M9", 82.144, 323.0], ["M9", 82.144, 325.0], ["M9", 82.144, 327.0], ["M9", 82.144, 329.0], ["M9", 82.144, 331.0], ["M9", 117.859, 19.0], ["M9", 117.859, 21.0], ["M9", 117.859, 23.0], ["M9", 117.859, 25.0], ["M9", 117.859, 27.0], ["M9", 117.859, 29.0], ["M9", 117.859, 31.0], ["M9", 117.859, 69.0], ["M9", 117.859, 71.0], ["M9", 117.859, 73.0], ["M9", 117.859, 75.0], ["M9", 117.859, 77.0], ["M9", 117.859, 79.0], ["M9", 117.859, 81.0], ["M9", 117.859, 119.0], ["M9", 117.859, 121.0], ["M9", 117.859, 123.0], ["M9", 117.859, 125.0], ["M9", 117.859, 127.0], ["M9", 117.859, 129.0], ["M9", 117.859, 131.0], ["M9", 117.859, 169.0], ["M9", 117.859, 171.0], ["M9", 117.859, 173.0], ["M9", 117.859, 175.0], ["M9", 117.859, 177.0], ["M9", 117.859, 179.0], ["M9", 117.859, 181.0], ["M9", 117.859, 219.0], ["M9", 117.859, 221.0], ["M9", 117.859, 223.0], ["M9", 117.859, 225.0], ["M9", 117.859, 227.0], ["M9", 117.859, 229.0], ["M9", 117.859, 231.0], ["M9", 117.859, 269.0], ["M9", 117.859, 271.0], ["M9", 117.859, 273.0], ["M9", 117.859, 275.0], ["M9", 117.859, 277.0], ["M9", 117.859, 279.0], ["M9", 117.859, 281.0], ["M9", 117.859, 319.0], ["M9", 117.859, 321.0], ["M9", 117.859, 323.0], ["M9", 117.859, 325.0], ["M9", 117.859, 327.0], ["M9", 117.859, 329.0], ["M9", 117.859, 331.0], ["M9", 125.002, 19.0], ["M9", 125.002, 21.0], ["M9", 125.002, 23.0], ["M9", 125.002, 25.0], ["M9", 125.002, 27.0], ["M9", 125.002, 29.0], ["M9", 125.002, 31.0], ["M9", 125.002, 69.0], ["M9", 125.002, 71.0], ["M9", 125.002, 73.0], ["M9", 125.002, 75.0], ["M9", 125.002, 77.0], ["M9", 125.002, 79.0], ["M9", 125.002, 81.0], ["M9", 125.002, 119.0], ["M9", 125.002, 121.0], ["M9", 125.002, 123.0], ["M9", 125.002, 125.0], ["M9", 125.002, 127.0], ["M9", 125.002, 129.0], ["M9", 125.002, 131.0], ["M9", 125.002, 169.0], ["M9", 125.002, 171.0], ["M9", 125.002, 173.0], ["M9", 125.002, 175.0], ["M9", 125.002, 177.0], ["M9", 125.002, 179.0], ["M9", 125.002, 181.0], ["M9", 125.002, 219.0], ["M9", 125.002, 221.0], ["M9", 125.002, 223.0], ["M9", 125.002, 225.0], ["M9", 125.002, 227.0], ["M9", 125.002, 229.0], ["M9", 125.002, 231.0], ["M9", 125.002, 269.0], ["M9", 125.002, 271.0], ["M9", 125.002, 273.0], ["M9", 125.002, 275.0], ["M9", 125.002, 277.0], ["M9", 125.002, 279.0], ["M9", 125.002, 281.0], ["M9", 125.002, 319.0], ["M9", 125.002, 321.0], ["M9", 125.002, 323.0], ["M9", 125.002, 325.0], ["M9", 125.002, 327.0], ["M9", 125.002, 329.0], ["M9", 125.002, 331.0], ["M9", 132.145, 19.0], ["M9", 132.145, 21.0], ["M9", 132.145, 23.0], ["M9", 132.145, 25.0], ["M9", 132.145, 27.0], ["M9", 132.145, 29.0], ["M9", 132.145, 31.0], ["M9", 132.145, 69.0], ["M9", 132.145, 71.0], ["M9", 132.145, 73.0], ["M9", 132.145, 75.0], ["M9", 132.145, 77.0], ["M9", 132.145, 79.0], ["M9", 132.145, 81.0], ["M9", 132.145, 119.0], ["M9", 132.145, 121.0], ["M9", 132.145, 123.0], ["M9", 132.145, 125.0], ["M9", 132.145, 127.0], ["M9", 132.145, 129.0], ["M9", 132.145, 131.0], ["M9", 132.145, 169.0], ["M9", 132.145, 171.0], ["M9", 132.145, 173.0], ["M9", 132.145, 175.0], ["M9", 132.145, 177.0], ["M9", 132.145, 179.0], ["M9", 132.145, 181.0], ["M9", 132.145, 219.0], ["M9", 132.145, 221.0], ["M9", 132.145, 223.0], ["M9", 132.145, 225.0], ["M9", 132.145, 227.0], ["M9", 132.145, 229.0], ["M9", 132.145, 231.0], ["M9", 132.145, 269.0], ["M9", 132.145, 271.0], ["M9", 132.145, 273.0], ["M9", 132.145, 275.0], ["M9", 132.145, 277.0], ["M9", 132.145, 279.0], ["M9", 132.145, 281.0], ["M9", 132.145, 319.0], ["M9", 132.145, 321.0], ["M9", 132.145, 323.0], ["M9", 132.145, 325.0], ["M9", 132.145, 327.0], ["M9", 132.145, 329.0], ["M9", 132.145, 331.0], ["M9", 167.86, 19.0], ["M9", 167.86, 21.0], ["M9", 167.86, 23.0], ["M9", 167.86, 25.0], ["M9", 167.86, 27.0], ["M9", 167.86, 29.0], ["M9", 167.86, 31.0], ["M9", 167.86, 69.0], ["M9", 167.86, 71.0], ["M9", 167.86, 73.0], ["M9", 167.86, 75.0], ["M9", 167.86, 77.0], ["M9", 167.86, 79.0], ["M9", 167.86, 81.0], ["M9", 167.86, 119.0], ["M9", 167.86, 121.0], ["M9", 167.86, 123.0], ["M9", 167.86, 125.0], ["M9", 167.86, 127.0], ["M9", 167.86, 129.0], ["M9", 167.86, 131.0], ["M9", 167.86, 169.0], ["M9", 167.86, 171.0], ["M9", 167.86, 173.0], ["M9", 167.86, 175.0], ["M9", 167.86, 177.0], ["M9", 167.86, 179.0], ["M9", 167.86, 181.0], ["M9", 167.86, 219.0], ["M9", 167.86, 221.0], ["M9", 167.86, 223.0], ["M9", 167.86, 225.0], ["M9", 167.86, 227.0], ["M9", 167.86, 229.0], ["M9", 167.86, 231.0], ["M9", 167.86, 269.0], ["M9", 167.86, 271.0], ["M9", 167.86, 273.0], ["M9", 167.86, 275.0], ["M9", 167.86, 277.0], ["M9", 167.86, 279.0], ["M9", 167.86, 281.0], ["M9", 167.86, 319.0], ["M9", 167.86, 321.0], ["M9", 167.86, 323.0], ["M9", 167.86, 325.0], ["M9", 167.86, 327.0], ["M9", 167.86, 329.0], ["M9", 167.86, 331.0], ["M9", 175.003, 19.0], ["M9", 175.003, 21.0], ["M9", 175.003, 23.0], ["M9", 175.003, 25.0], ["M9", 175.003, 27.0], ["M9", 175.003, 29.0], ["M9", 175.003, 31.0], ["M9", 175.003, 69.0], ["M9", 175.003, 71.0], ["M9", 175.003, 73.0], ["M9", 175.003, 75.0], ["M9", 175.003, 77.0], ["M9", 175.003, 79.0], ["M9", 175.003, 81.0], ["M9", 175.003, 119.0], ["M9", 175.003, 121.0], ["M9", 175.003, 123.0], ["M9", 175.003, 125.0], ["M9", 175.003, 127.0], ["M9", 175.003, 129.0], ["M9", 175.003, 131.0], ["M9", 175.003, 169.0], ["M9", 175.003, 171.0], ["M9", 175.003, 173.0], ["M9", 175.003, 175.0], ["M9", 175.003, 177.0], ["M9", 175.003, 179.0], ["M9", 175.003, 181.0], ["M9", 175.003, 219.0], ["M9", 175.003, 221.0], ["M9", 175.003, 223.0], ["M9", 175.003, 225.0], ["M9", 175.003, 227.0], ["M9", 175.003, 229.0], ["M9", 175.003, 231.0], ["M9", 175.003, 269.0], ["M9", 175.003, 271.0], ["M9", 175.003, 273.0], ["M9", 175.003, 275.0], ["M9", 175.003, 277.0], ["M9", 175.003, 279.0], ["M9", 175.003, 281.0], ["M9", 175.003, 319.0], ["M9", 175.003, 321.0], ["M9", 175.003, 323.0], ["M9", 175.003, 325.0], ["M9", 175.003, 327.0], ["M9", 175.003, 329.0], ["M9", 175.003, 331.0], ["M9", 182.146, 19.0], ["M9", 182.146, 21.0], ["M9", 182.146, 23.0], ["M9", 182.146, 25.0], ["M9", 182.146, 27.0], ["M9", 182.146, 29.0], ["M9", 182.146, 31.0], ["M9", 182.146, 69.0], ["M9", 182.146, 71.0], ["M9", 182.146, 73.0], ["M9", 182.146, 75.0], ["M9", 182.146, 77.0], ["M9", 182.146, 79.0], ["M9", 182.146, 81.0], ["M9", 182.146, 119.0], ["M9", 182.146, 121.0], ["M9", 182.146, 123.0], ["M9", 182.146, 125.0], ["M9", 182.146, 127.0], ["M9", 182.146, 129.0], ["M9", 182.146, 131.0], ["M9", 182.146, 169.0], ["M9", 182.146, 171.0], ["M9", 182.146, 173.0], ["M9", 182.146, 175.0], ["M9", 182.146, 177.0], ["M9", 182.146, 179.0], ["M9", 182.146, 181.0], ["M9", 182.146, 219.0], ["M9", 182.146, 221.0], ["M9", 182.146, 223.0], ["M9", 182.146, 225.0], ["M9", 182.146, 227.0], ["M9", 182.146, 229.0], ["M9", 182.146, 231.0], ["M9", 182.146, 269.0], ["M9", 182.146, 271.0], ["M9", 182.146, 273.0], ["M9", 182.146, 275.0], ["M9", 182.146, 277.0], ["M9", 182.146, 279.0], ["M9", 182.146, 281.0], ["M9", 182.146, 319.0], ["M9", 182.146, 321.0], ["M9", 182.146, 323.0], ["M9", 182.146, 325.0], ["M9", 182.146, 327.0], ["M9", 182.146, 329.0], ["M9", 182.146, 331.0], ["M9", 217.861, 19.0], ["M9", 217.861, 21.0], ["M9", 217.861, 23.0], ["M9", 217.861, 25.0], ["M9", 217.861, 27.0], ["M9", 217.861, 29.0], ["M9", 217.861, 31.0], ["M9", 217.861, 69.0], ["M9", 217.861, 71.0], ["M9", 217.861, 73.0], ["M9", 217.861, 75.0], ["M9", 217.861, 77.0], ["M9", 217.861, 79.0], ["M9", 217.861, 81.0], ["M9", 217.861, 119.0], ["M9", 217.861, 121.0], ["M9", 217.861, 123.0], ["M9", 217.861, 125.0], ["M9", 217.861, 127.0], ["M9", 217.861, 129.0], ["M9", 217.861, 131.0], ["M9", 217.861, 169.0], ["M9", 217.861, 171.0], ["M9", 217.861, 173.0], ["M9", 217.861, 175.0], ["M9", 217.861, 177.0], ["M9", 217.861, 179.0], ["M9", 217.861, 181.0], ["M9", 217.861, 219.0], ["M9", 217.861, 221.0], ["M9", 217.861, 223.0], ["M9", 217.861, 225.0], ["M9", 217.861, 227.0], ["M9", 217.861, 229.0], ["M9", 217.861, 231.0], ["M9", 217.861, 269.0], ["M9", 217.861, 271.0], ["M9", 217.861, 273.0], ["M9", 217.861, 275.0], ["M9", 217.861, 277.0], ["M9", 217.861, 279.0], ["M9", 217.861, 281.0], ["M9", 217.861, 319.0], ["M9", 217.861, 321.0], ["M9", 217.861, 323.0], ["M9", 217.861, 325.0], ["M9", 217.861, 327.0], ["M9", 217.861, 329.0], ["M9", 217.861, 331.0], ["M9", 225.004, 19.0], ["M9", 225.004, 21.0], ["M9", 225.004, 23.0], ["M9", 225.004, 25.0], ["M9", 225.004, 27.0], ["M9", 225.004, 29.0], ["M9", 225.004, 31.0], ["M9", 225.004, 69.0], ["M9", 225.004, 71.0], ["M9", 225.004, 73.0], ["M9", 225.004, 75.0], ["M9", 225.004, 77.0], ["M9", 225.004, 79.0], ["M9", 225.004, 81.0], ["M9", 225.004, 119.0], ["M9", 225.004, 121.0], ["M9", 225.004, 123.0], ["M9", 225.004, 125.0], ["M9", 225.004, 127.0], ["M9", 225.004, 129.0], ["M9", 225.004, 131.0], ["M9", 225.004, 169.0], ["M9", 225.004, 171.0], ["M9", 225.004, 173.0], ["M9", 225.004, 175.0], ["M9", 225.004, 177.0], ["M9", 225.004, 179.0], ["M9", 225.004, 181.0], ["M9", 225.004, 219.0], ["M9", 225.004, 221.0], ["M9", 225.004, 223.0], ["M9", 225.004, 225.0], ["M9", 225.004, 227.0], ["M9", 225.004, 229.0], ["M9", 225.004, 231.0], ["M9", 225.004, 269.0], ["M9", 225.004, 271.0], ["M9", 225.004, 273.0], ["M9", 225.004, 275.0], ["M9", 225.004, 277.0], ["M9", 225.004, 279.0], ["M9", 225.004, 281.0], ["M9", 225.004, 319.0], ["M9", 225.004, 321.0], ["M9", 225.004, 323.0], ["M9", 225.004, 325.0], ["M9", 225.004, 327.0], ["M9", 225.004, 329.0], ["M9", 225.004, 331.0], ["M9", 232.147, 19.0], ["M9", 232.147, 21.0], ["M9", 232.147, 23.0], ["M9", 232.147, 25.0], ["M9", 232.147, 27.0], ["M9", 232.147, 29.0], ["M9", 232.147, 31.0], ["M9", 232.147, 69.0], ["M9", 232.147, 71.0], ["M9", 232.147, 73.0], ["M9", 232.147, 75.0], ["M9", 232.147, 77.0], ["M9", 232.147, 79.0], ["M9", 232.147, 81.0], ["M9", 232.147, 119.0], ["M9", 232.147, 121.0], ["M9", 232.147, 123.0], ["M9", 232.147, 125.0], ["M9", 232.147, 127.0], ["M9", 232.147, 129.0], ["M9", 232.147, 131.0], ["M9", 232.147, 169.0], ["M9", 232.147, 171.0], ["M9", 232.147, 173.0], ["M9", 232.147, 175.0], ["M9", 232.147, 177.0], ["M9", 232.147, 179.0], ["M9", 232.147, 181.0], ["M9", 232.147, 219.0], ["M9", 232.147, 221.0], ["M9", 232.147, 223.0], ["M9", 232.147, 225.0], ["M9", 232.147, 227.0], ["M9", 232.147, 229.0], ["M9", 232.147, 231.0], ["M9", 232.147, 269.0], ["M9", 232.147, 271.0], ["M9", 232.147, 273.0], ["M9", 232.147, 275.0], ["M9", 232.147, 277.0], ["M9", 232.147, 279.0], ["M9", 232.147, 281.0], ["M9", 232.147, 319.0], ["M9", 232.147, 321.0], ["M9", 232.147, 323.0], ["M9", 232.147, 325.0], ["M9", 232.147, 327.0], ["M9", 232.147, 329.0], ["M9", 232.147, 331.0]]
sources.VSS = [["M9", 7.142, 7.071], ["M9", 7.142, 44.0], ["M9", 7.142, 46.0], ["M9", 7.142, 48.0], ["M9", 7.142, 50.0], ["M9", 7.142, 52.0], ["M9", 7.142, 54.0], ["M9", 7.142, 56.0], ["M9", 7.142, 94.0], ["M9", 7.142, 96.0], ["M9", 7.142, 98.0], ["M9", 7.142, 100.0], ["M9", 7.142, 102.0], ["M9", 7.142, 104.0], ["M9", 7.142, 106.0], ["M9", 7.142, 144.0], ["M9", 7.142, 146.0], ["M9", 7.142, 148.0], ["M9", 7.142, 150.0], ["M9", 7.142, 152.0], ["M9", 7.142, 154.0], ["M9", 7.142, 156.0], ["M9", 7.142, 194.0], ["M9", 7.142, 196.0], ["M9", 7.142, 198.0], ["M9", 7.142, 200.0], ["M9", 7.142, 202.0], ["M9", 7.142, 204.0], ["M9", 7.142, 206.0], ["M9", 7.142, 244.0], ["M9", 7.142, 246.0], ["M9", 7.142, 248.0], ["M9", 7.142, 250.0], ["M9", 7.142, 252.0], ["M9", 7.142, 254.0], ["M9", 7.142, 256.0], ["M9", 7.142, 294.0], ["M9", 7.142, 296.0], ["M9", 7.142, 298.0], ["M9", 7.142, 300.0], ["M9", 7.142, 302.0], ["M9", 7.142, 304.0], ["M9", 7.142, 306.0], ["M9", 42.857, 7.071], ["M9", 42.857, 44.0], ["M9", 42.857, 46.0], ["M9", 42.857, 48.0], ["M9", 42.857, 50.0], ["M9", 42.857, 52.0], ["M9", 42.857, 54.0], ["M9", 42.857, 56.0], ["M9", 42.857, 94.0], ["M9", 42.857, 96.0], ["M9", 42.857, 98.0], ["M9", 42.857, 100.0], ["M9", 42.857, 102.0], ["M9", 42.857, 104.0], ["M9", 42.857, 106.0], ["M9", 42.857, 144.0], ["M9", 42.857, 146.0], ["M9", 42.857, 148.0], ["M9", 42.857, 150.0], ["M9", 42.857, 152.0], ["M9", 42.857, 154.0], ["M9", 42.857, 156.0], ["M9", 42.857, 194.0], ["M9", 42.857, 196.0], ["M9", 42.857, 198.0], ["M9", 42.857, 200.0], ["M9", 42.857, 202.0], ["M9", 42.857, 204.0], ["M9", 42.857, 206.0], ["M9", 42.857, 244.0], ["M9", 42.857, 246.0], ["M9", 42.857, 248.0], ["M9", 42.857, 250.0], ["M9", 42.857, 252.0], ["M9", 42.857, 254.0], ["M9", 42.857, 256.0], ["M9", 42.857, 294.0], ["M9", 42.857, 296.0], ["M9", 42.857, 298.0], ["M9", 42.857, 300.0], ["M9", 42.857, 302.0], ["M9", 42.857, 304.0], ["M9", 42.857, 306.0], ["M9", 50.0, 7.071], ["M9", 50.0, 44.0], ["M9", 50.0, 46.0], ["M9", 50.0, 48.0], ["M9", 50.0, 50.0], ["M9", 50.0, 52.0], ["M9", 50.0, 54.0], ["M9", 50.0, 56.0], ["M9", 50.0, 94.0], ["M9", 50.0, 96.0], ["M9", 50.0, 98.0], ["M9", 50.0, 100.0], ["M9", 50.0, 102.0], ["M9", 50.0, 104.0], ["M9", 50.0, 106.0], ["M9", 50.0, 144.0], ["M9", 50.0, 146.0], ["M9", 50.0, 148.0], ["M9", 50.0, 150.0], ["M9", 50.0, 152.0], ["M9", 50.0, 154.0], ["M9", 50.0, 156.0], ["M9", 50.0, 194.0], ["M9", 50.0, 196.0], ["M9", 50.0, 198.0], ["M9", 50.0, 200.0], ["M9", 50.0, 202.0], ["M9", 50.0, 204.0], ["M9", 50.0, 206.0], ["M9", 50.0, 244.0], ["M9", 50.0, 246.0], ["M9", 50.0, 248.0], ["M9", 50.0, 250.0], ["M9", 50.0, 252.0], ["M9", 50.0, 254.0], ["M9", 50.0, 256.0], ["M9", 50.0, 294.0], ["M9", 50.0, 296.0], ["M9", 50.0, 298.0], ["M9", 50.0, 300.0], ["M9", 50.0, 302.0], ["M9", 50.0, 304.0], ["M9", 50.0, 306.0], ["M9", 57.143, 7.071], ["M9", 57.143, 44.0], ["M9", 57.143, 46.0], ["M9", 57.143, 48.0], ["M9", 57.143, 50.0], ["M9", 57.143, 52.0], ["M9", 57.143, 54.0], ["M9", 57.143, 56.0], ["M9", 57.143, 94.0], ["M9", 57.143, 96.0], ["M9", 57.143, 98.0], ["M9", 57.143, 100.0], ["M9", 57.143, 102.0], ["M9", 57.143, 104.0], ["M9", 57.143, 106.0], ["M9", 57.143, 144.0], ["M9", 57.143, 146.0], ["M9", 57.143, 148.0], ["M9", 57.143, 150.0], ["M9", 57.143, 152.0], ["M9", 57.143, 154.0], ["M9", 57.143, 156.0], ["M9", 57.143, 194.0], ["M9", 57.143, 196.0], ["M9", 57.143, 198.0], ["M9", 57.143, 200.0], ["M9", 57.143, 202.0], ["M9", 57.143, 204.0], ["M9", 57.143, 206.0], ["M9", 57.143, 244.0], ["M9", 57.143, 246.0], ["M9", 57.143, 248.0], ["M9", 57.143, 250.0], ["M9", 57.143, 252.0], ["M9", 57.143, 254.0], ["M9", 57.143, 256.0], ["M9", 57.143, 294.0], ["M9", 57.143, 296.0], ["M9", 57.143, 298.0], ["M9", 57.143, 300.0], ["M9", 57.143, 302.0], ["M9", 57.143, 304.0], ["M9", 57.143, 306.0], ["M9", 92.858, 7.071], ["M9", 92.858, 44.0], ["M9", 92.858, 46.0], ["M9", 92.858, 48.0], ["M9", 92.858, 50.0], ["M9", 92.858, 52.0], ["M9", 92.858, 54.0], ["M9", 92.858, 56.0], ["M9", 92.858, 94.0], ["M9", 92.858, 96.0], ["M9", 92.858, 98.0], ["M9", 92.858, 100.0], ["M9", 92.858, 102.0], ["M9", 92.858, 104.0], ["M9", 92.858, 106.0], ["M9", 92.858, 144.0], ["M9", 92.858, 146.0], ["M9", 92.858, 148.0], ["M9", 92.858, 150.0], ["M9", 92.858, 152.0], ["M9", 92.858, 154.0], ["M9", 92.858, 156.0], ["M9", 92.858, 194.0], ["M9", 92.858, 196.0], ["M9", 92.858, 198.0], ["M9", 92.858, 200.0], ["M9", 92.858, 202.0], ["M9", 92.858, 204.0], ["M9", 92.858, 206.0], ["M9", 92.858, 244.0], ["M9", 92.858, 246.0], ["M9", 92.858, 248.0], ["M9", 92.858, 250.0], ["M9", 92.858, 252.0], ["M9", 92.858, 254.0], ["M9", 92.858, 256.0], ["M9", 92.858, 294.0], ["M9", 92.858, 296.0], ["M9", 92.858, 298.0], ["M9", 92.858, 300.0], ["M9", 92.858, 302.0], ["M9", 92.858, 304.0], ["M9", 92.858, 306.0], ["M9", 100.001, 7.071], ["M9", 100.001, 44.0], ["M9", 100.001, 46.0], ["M9", 100.001, 48.0], ["M9", 100.001, 50.0], ["M9", 100.001, 52.0], ["M9", 100.001, 54.0], ["M9", 100.001, 56.0], ["M9", 100.001, 94.0], ["M9", 100.001, 96.0], ["M9", 100.001, 98.0], ["M9", 100.001, 100.0], ["M9", 100.001, 102.0], ["M9", 100.001, 104.0], ["M9", 100.001, 106.0], ["M9", 100.001, 144.0], ["M9", 100.001, 146.0], ["M9", 100.001, 148.0], ["M9", 100.001, 150.0], ["M9", 100.001, 152.0], ["M9", 100.001, 154.0], ["M9", 100.001, 156.0], ["M9", 100.001, 194.0], ["M9", 100.001, 196.0], ["M9", 100.001, 198.0], ["M9", 100.001, 200.0], ["M9", 100.001, 202.0], ["M9", 100.001, 204.0], ["M9", 100.001, 206.0], ["M9", 100.001, 244.0], ["M9", 100.001, 246.0], ["M9", 100.001, 248.0], ["M9", 100.001, 250.0], ["M9", 100.001, 252.0], ["M9", 100.001, 254.0], ["M9", 100.001, 256.0], ["M9", 100.001, 294.0], ["M9", 100.001, 296.0], ["M9", 100.001, 298.0], ["M9", 100.001, 300.0], ["M9", 100.001, 302.0], ["M9", 100.001, 304.0], ["M9", 100.001, 306.0], ["M9", 107.144, 7.071], ["M9", 107.144, 44.0], ["M9", 107.144, 46.0], ["M9", 107.144, 48.0], ["M9", 107.144, 50.0], ["M9", 107.144, 52.0], ["M9", 107.144, 54.0], ["M9", 107.144, 56.0], ["M9", 107.144, 94.0], ["M9", 107.144, 96.0], ["M9", 107.144, 98.0], ["M9", 107.144, 100.0], ["M9", 107.144, 102.0], ["M9", 107.144, 104.0], ["M9", 107.144, 106.0], ["M9", 107.144, 144.0], ["M9", 107.144, 146.0], ["M9", 107.144, 148.0], ["M9", 107.144, 150.0], ["M9", 107.144, 152.0], ["M9", 107.144, 154.0], ["M9", 107.144, 156.0], ["M9", 107.144, 194.0], ["M9", 107.144, 196.0], ["M9", 107.144, 198.0], ["M9", 107.144, 200.0], ["M9", 107.144, 202.0], ["M9", 107.144, 204.0], ["M9", 107.144, 206.0], ["M9", 107.144, 244.0], ["M9", 107.144, 246.0], ["M9", 107.144, 248.0], ["M9", 107.144, 250.0], ["M9", 107.144, 252.0], ["M9", 107.144, 254.0], ["M9", 107.144, 256.0], ["M9", 107.144, 294.0], ["M9", 107.144, 296.0], ["M9", 107.144, 298.0], ["M9", 107.144, 300.0], ["M9", 107.144, 302.0], ["M9", 107.144, 304.0], ["M9", 107.144, 306.0], ["M9", 142.859, 7.071], ["M9", 142.859, 44.0], ["M9", 142.859, 46.0], ["M9", 142.859, 48.0], ["M9", 142.859, 50.0], ["M9", 142.859, 52.0], ["M9", 142.859, 54.0], ["M9", 142.859, 56.0], ["M9", 142.859, 94.0], ["M9", 142.859, 96.0], ["M9", 142.859, 98.0], ["M9", 142.859, 100.0], ["M9", 142.859, 102.0], ["M9", 142.859, 104.0], ["M9", 142.859, 106.0], ["M9", 142.859, 144.0], ["M9", 142.859, 146.0], ["M9", 142.859, 148.0], ["M9", 142.859, 150.0], ["M9", 142.859, 152.0], ["M9", 142.859, 154.0], ["M9", 142.859, 156.0], ["M9", 142.859, 194.0], ["M9", 142.859, 196.0], ["M9", 142.859, 198.0], ["M9", 142.859, 200.0], ["M9", 142.859, 202.0], ["M9", 142.859, 204.0], ["M9", 142.859, 206.0], ["M9", 142.859, 244.0], ["M9", 142.859, 246.0], ["M9", 142.859, 248.0], ["M9", 142.859, 250.0], ["M9", 142.859, 252.0], ["M9", 142.859, 254.0], ["M9", 142.859, 256.0], ["M9", 142.859, 294.0], ["M9", 142.859, 296.0], ["M9", 142.859, 298.0], ["M9", 142.859, 300.0], ["M9", 142.859, 302.0], ["M9", 142.859, 304.0], ["M9", 142.859, 306.0], ["M9", 150.002, 7.071], ["M9", 150.002, 44.0], ["M9", 150.002, 46.0], ["M9", 150.002, 48.0], ["M9", 150.002, 50.0], ["M9", 150.002, 52.0], ["M9", 150.002, 54.0], ["M9", 150.002, 56.0], ["M9", 150.002, 94.0], ["M9", 150.002, 96.0], ["M9", 150.002, 98.0], ["M9", 150.002, 100.0], ["M9", 150.002, 102.0], ["M9", 150.002, 104.0], ["M9", 150.002, 106.0], ["M9", 150.002, 144.0], ["M9", 150.002, 146.0], ["M9", 150.002, 148.0], ["M9", 150.002, 150.0], ["M9", 150.002, 152.0], ["M9", 150.002, 154.0], ["M9", 150.002, 156.0], ["M9", 150.002, 194.0], ["M9", 150.002, 196.0], ["M9", 150.002, 198.0], ["M9", 150.002, 200.0], ["M9", 150.002, 202.0], ["M9", 150.002, 204.0], ["M9", 150.002, 206.0], ["M9", 150.002, 244.0], ["M9", 150.002, 246.0], ["M9", 150.002, 248.0], ["M9", 150.002, 250.0], ["M9", 150.002, 252.0], ["M9", 150.002, 254.0], ["M9", 150.002, 256.0], ["M9", 150.002, 294.0], ["M9", 150.002, 296.0], ["M9", 150.002, 298.0], ["M9", 150.002, 300.0], ["M9", 150.002, 302.0], ["M9", 150.002, 304.0], ["M9", 150.002, 306.0], ["M9", 157.145, 7.071], ["M9", 157.145, 44.0], ["M9", 157.145, 46.0], ["M9", 157.145, 48.0], ["M9", 157.145, 50.0], ["M9", 157.145, 52.0], ["M9", 157.145, 54.0], ["M9", 157.145, 56.0], ["M9", 157.145, 94.0], ["M9", 157.145, 96.0], ["M9", 157.145, 98.0], ["M9", 157.145, 100.0], ["M9", 157.145, 102.0], ["M9", 157.145, 104.0], ["M9", 157.145, 106.0], ["M9", 157.145, 144.0], ["M9", 157.145, 146.0], ["M9", 157.145, 148.0], ["M9", 157.145, 150.0], ["M9", 157.145, 152.0], ["M9", 157.145, 154.0], ["M9", 157.145, 156.0], ["M9", 157.145, 194.0], ["M9", 157.145, 196.0], ["M9", 157.145, 198.0], ["M9", 157.145, 200.0], ["M9", 157.145, 202.0], ["M9", 157.145, 204.0], ["M9", 157.145, 206.0], ["M9", 157.145, 244.0], ["M9", 157.145, 246.0], ["M9", 157.145, 248.0], ["M9", 157.145, 250.0], ["M9", 157.145, 252.0], ["M9", 157.145, 254.0], ["M9", 157.145, 256.0], ["M9", 157.145, 294.0], ["M9", 157.145, 296.0], ["M9", 157.145, 298.0], ["M9", 157.145, 300.0], ["M9", 157.145, 302.0], ["M9", 157.145, 304.0], ["M9", 157.145, 306.0], ["M9", 192.86, 7.071], ["M9", 192.86, 44.0], ["M9", 192.86, 46.0], ["M9", 192.86, 48.0], ["M9", 192.86, 50.0], ["M9", 192.86, 52.0], ["M9", 192.86, 54.0], ["M9", 192.86, 56.0], ["M9", 192.86, 94.0], ["M9", 192.86, 96.0], ["M9", 192.86, 98.0], ["M9", 192.86, 100.0], ["M9", 192.86, 102.0], ["M9", 192.86, 104.0], ["M9", 192.86, 106.0], ["M9", 192.86, 144.0], ["M9", 192.86, 146.0], ["M9", 192.86, 148.0], ["M9", 192.86, 150.0], ["M9", 192.86, 152.0], ["M9", 192.86, 154.0], ["M9", 192.86, 156.0], ["M9", 192.86, 194.0], ["M9", 192.86, 196.0], ["M9", 192.86, 198.0], ["M9", 192.86, 200.0], ["M9", 192.86, 202.0], ["M9", 192.86, 204.0], ["M9", 192.86, 206.0], ["M9", 192.86, 244.0], ["M9", 192.86, 246.0], ["M9", 192.86, 248.0], ["M9", 192.86, 250.0], ["M9", 192.86, 252.0], ["M9", 192.86, 254.0], ["M9", 192.86, 256.0], ["M9", 192.86, 294.0], ["M9", 192.86, 296.0], ["M9", 192.86, 298.0], ["M9", 192.86, 300.0], ["M9", 192.86, 302.0], ["M9", 192.86, 304.0], ["M9", 192.86, 306.0], ["M9", 200.003, 7.071], ["M9", 200.003, 44.0], ["M9", 200.003, 46.0], ["M9", 200.003, 48.0], ["M9", 200.003, 50.0], ["M9", 200.003, 52.0], ["M9", 200.003, 54.0], ["M9", 200.003, 56.0], ["M9", 200.003, 94.0], ["M9", 200.003, 96.0], ["M9", 200.003, 98.0], ["M9", 200.003, 100.0], ["M9", 200.003, 102.0], ["M9", 200.003, 104.0], ["M9", 200.003, 106.0], ["M9", 200.003, 144.0], ["M9", 200.003, 146.0], ["M9", 200.003, 148.0], ["M9", 200.003, 150.0], ["M9", 200.003, 152.0], ["M9", 200.003, 154.0], ["M9", 200.003, 156.0], ["M9", 200.003, 194.0], ["M9", 200.003, 196.0], ["M9", 200.003, 198.0], ["M9", 200.003, 200.0], ["M9", 200.003, 202.0], ["M9", 200.003, 204.0], ["M9", 200.003, 206.0], ["M9", 200.003, 244.0], ["M9", 200.003, 246.0], ["M9", 200.003, 248.0], ["M9", 200.003, 250.0], ["M9", 200.003, 252.0], ["M9", 200.003, 254.0], ["M9", 200.003, 256.0], ["M9", 200.003, 294.0], ["M9", 200.003, 296.0], ["M9", 200.003, 298.0], ["M9", 200.003, 300.0], ["M9", 200.003, 302.0], ["M9", 200.003, 304.0], ["M9", 200.003, 306.0], ["M9", 207.146, 7.071], ["M9", 207.146, 44.0], ["M9", 207.146, 46.0], ["M9", 207.146, 48.0], ["M9", 207.146, 50.0], ["M9", 207.146, 52.0], ["M9", 207.146, 54.0], ["M9", 207.146, 56.0], ["M9", 207.146, 94.0], ["M9", 207.146, 96.0], ["M9", 207.146, 98.0], ["M9", 207.146, 100.0], ["M9", 207.146, 102.0], ["M9", 207.146, 104.0], ["M9", 207.146, 106.0], ["M9", 207.146, 144.0], ["M9", 207.146, 146.0], ["M9", 207.146, 148.0], ["M9", 207.146, 150.0], ["M9", 207.146, 152.0], ["M9", 207.146, 154.0], ["M9", 207.146, 156.0], ["M9", 207.146, 194.0], ["M9", 207.146, 196.0], ["M9", 207.146, 198.0], ["M9", 207.146, 200.0], ["M9", 207.146, 202.0], ["M9", 207.146, 204.0], ["M9", 207.146, 206.0], ["M9", 207.146, 244.0], ["M9", 207.146, 246.0], ["M9", 207.146, 248.0], ["M9", 207.146, 250.0], ["M9", 207.146, 252.0], ["M9", 207.146, 254.0], ["M9", 207.146, 256.0], ["M9", 207.146, 294.0], ["M9", 207.146, 296.0], ["M9", 207.146, 298.0], ["M9", 207.146, 300.0], ["M9", 207.146, 302.0], ["M9", 207.146, 304.0], ["M9", 207.146, 306.0], ["M9", 242.861, 7.071], ["M9", 242.861, 44.0], ["M9", 242.861, 46.0], ["M9", 242.861, 48.0], ["M9", 242.861, 50.0], ["M9", 242.861, 52.0], ["M9", 242.861, 54.0], ["M9", 242.861, 56.0], ["M9", 242.861, 94.0], ["M9", 242.861, 96.0], ["M9", 242.861, 98.0], ["M9", 242.861, 100.0], ["M9", 242.861, 102.0], ["M9", 242.861, 104.0], ["M9", 242.861, 106.0], ["M9", 242.861, 144.0], ["M9", 242.861, 146.0], ["M9", 242.861, 148.0], ["M9", 242.861, 150.0], ["M9", 242.861, 152.0], ["M9", 242.861, 154.0], ["M9", 242.861, 156.0], ["M9", 242.861, 194.0], ["M9", 242.861, 196.0], ["M9", 242.861, 198.0], ["M9", 242.861, 200.0], ["M9", 242.861, 202.0], ["M9", 242.861, 204.0], ["M9", 242.861, 206.0], ["M9", 242.861, 244.0], ["M9", 242.861, 246.0], ["M9", 242.861, 248.0], ["M9", 242.861, 250.0], ["M9", 242.861, 252.0], ["M9", 242.861, 254.0], ["M9", 242.861, 256.0], ["M9", 242.861, 294.0], ["M9", 242.861, 296.0], ["M9", 242.861, 298.0], ["M9", 242.861, 300.0], ["M9", 242.861, 302.0], ["M9", 242.861, 304.0], ["M9", 242.861, 306.0], ["M9", 250.004, 7.071], ["M9", 250.004, 44.0], ["M9", 250.004, 46.0], ["M9", 250.004, 48.0], ["M9", 250.004, 50.0], ["M9", 250.004, 52.0], ["M9", 250.004, 54.0], ["M9", 250.004, 56.0], ["M9", 250.004, 94.0], ["M9", 250.004, 96.0], ["M9", 250.004, 98.0], ["M9", 250.004, 100.0], ["M9", 250.004, 102.0], ["M9", 250.004, 104.0], ["M9", 250.004, 106.0], ["M9", 250.004, 144.0], ["M9", 250.004, 146.0], ["M9", 250.004, 148.0], ["M9", 250.004, 150.0], ["M9", 250.004, 152.0], ["M9", 250.004, 154.0], ["M9", 250.004, 156.0], ["M9", 250.004, 194.0], ["M9", 250.004, 196.0], ["M9", 250.004, 198.0], ["M9", 250.004, 200.0], ["M9", 250.004, 202.0], ["M9", 250.004, 204.0], ["M9", 250.004, 206.0], ["M9", 250.004, 244.0], ["M9", 250.004, 246.0], ["M9", 250.004, 248.0], ["M9", 250.004, 250.0], ["M9", 250.004, 252.0], ["M9", 250.004, 254.0], ["M9", 250.004, 256.0], ["M9", 250.004, 294.0], ["M9", 250.004, 296.0], ["M9", 250.004, 298.0], ["M9", 250.004, 300.0], ["M9", 250.004, 302.0], ["M9", 250.004, 304.0], ["M9", 250.004, 306.0], ["M9", 257.147, 7.071], ["M9", 257.147, 44.0], ["M9", 257.147, 46.0], ["M9", 257.147, 48.0], ["M9", 257.147, 50.0], ["M9", 257.147, 52.0], ["M9", 257.147, 54.0], ["M9", 257.147, 56.0], ["M9", 257.147, 94.0], ["M9", 257.147, 96.0], ["M9", 257.147, 98.0], ["M9", 257.147, 100.0], ["M9", 257.147, 102.0], ["M9", 257.147, 104.0], ["M9", 257.147, 106.0], ["M9", 257.147, 144.0], ["M9", 257.147, 146.0], ["M9", 257.147, 148.0], ["M9", 257.147, 150.0], ["M9", 257.147, 152.0], ["M9", 257.147, 154.0], ["M9", 257.147, 156.0], ["M9", 257.147, 194.0], ["M9", 257.147, 196.0], ["M9", 257.147, 198.0], ["M9", 257.147, 200.0], ["M9", 257.147, 202.0], ["M9", 257.147, 204.0], ["M9", 257.147, 206.0], ["M9", 257.147, 244.0], ["M9", 257.147, 246.0], ["M9", 257.147, 248.0], ["M9", 257.147, 250.0], ["M9", 257.147, 252.0], ["M9", 257.147, 254.0], ["M9", 257.147, 256.0], ["M9", 257.147, 294.0], ["M9", 257.147, 296.0], ["M9", 257.147, 298.0], ["M9", 257.147, 300.0], ["M9", 257.147, 302.0], ["M9", 257.147, 304.0], ["M9", 257.147, 306.0]]
