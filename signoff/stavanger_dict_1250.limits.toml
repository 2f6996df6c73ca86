# STAVANGER-DICT 1.25 GHz speed grade: sign-off limits, from the specification
# The same block and outline as the 1.175 GHz grade, with clk at 0.800 ns.
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling at twice the 80,000-cell estimate

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the larger of full insert load and parallel BIST

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
# The specification's macro figures (7, 4 and 2.5 mW a macro at 1.175 GHz)
# scale with the clock to 7.45, 4.26 and 2.66 mW at 1.25 GHz. The fakeram
# Liberty already gives each macro 1.345 pJ a clock edge, 3.36 mW at 1.25 GHz,
# and macro_mw is added on top of it, so only the rest is added here. The
# 256x64 Liberty clock power alone is over 2.66 mW, so it gets nothing.
macro_mw.fakeram7_256x256 = 4.1
macro_mw.fakeram_256x128 = 0.9

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 0.800              # 1.25 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

# PORTS
# The stream budgets stay in picoseconds: the neighbours' launch and the wires
# along the spine do not shrink with this slice's period.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["scan_*", "test_mode", "tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND TEST TIME
[[goal]]
figure = "bench_sustained_lane_pct"
min = 75

[[goal]]
figure = "bench_peak_lane_pct"
min = 100

[[goal]]
figure = "bench_bist_cycles"
max = 34999

# OUTLINE
# The outline at the specification's 63% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 91500
