# STAVANGER-DICT

STAVANGER-DICT is one column-encoder slice of a columnar-storage offload accelerator.
It takes 64-bit values on a 256-bit AXI4-Stream, builds a Parquet dictionary for each
column chunk in a hashed table of 8 banks, and returns RLE/bit-packed hybrid index
pages, the dictionary page and, when the dictionary stops paying, plain pages replayed
from its own buffer. It is one flat block in ASAP7 at 1.175 GHz with 26 SRAM macros,
full scan, a memory BIST over all macros and an IEEE 1149.1 TAP.

This is release 1.1 (see `doc/release.rst`). Its figures come from layout r27 and
the sign-off run full7 at commit `774f55f`; those of release 1.0.1 from r24 and
full6 at `053a82a`.

![routed layout r27: macros by role, cell density, pins by side, M8 and M9 mesh](doc/layout.png)

| target | limit | 1.0.1: r24, full6 | 1.1: r27, full7 |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), every mode | 1.1: >= +20 ps at 0.851 ns | +25.6 ps | +30.3 ps |
| hold at FF, every mode | >= 0 | +11.8 ps | +5.4 ps |
| hold repair cells | 1.1: <= 1,770 | 3,540 | 1,095 (HB cells) |
| logic power, full insert load (typical) | 1.1: <= 40.6 mW | 45.2 mW (169.6 mW in all) | 36.1 mW (160.6 mW in all) |
| power, parallel BIST (typical) | 1.1: <= 185.9 mW | 185.9 mW | 179.3 mW |
| standard-cell area | 1.1: under 18,138 um2 less the hold area removed (182 um2) | 18,138 um2 | 17,371 um2 |
| placed cells | 1.1: under 120,642 | 120,642 | 106,869 |
| cells synthesized at LANES = 2 | plan 80,000, corrected to about 93,000 | 96,088 | 84,524 (clock gates in place of enable multiplexers) |
| sustained and peak throughput | >= 75%, 100% | 98%, 100% | 98%, 100% |
| index latency without bank conflict | <= 9 cycles | 8 | 8 |
| BIST run, TAP start to status with done | < 35,000 cycles | 32,398 | 32,398 |
| BIST fault classes | stuck-at, transition, coupling, address decoder | nine planted faults read back on RTL and netlists | the same, and the SVF on the r27 netlist |
| outline | <= 91,500 um2 | 91,497 um2 | 91,497 um2 |
| utilization, aspect | 63% at start, <= 1.3 | 65.4%, 1.13 | 64.6%, 1.13 |
| scan | 16 chains within 1% | 1,440 to 1,441 flops, 261 lockups | 1,440 to 1,441 flops, 915 lockups |
| SLVT share | <= 35% | 4.5% | 6.4% |
| clock insertion, func and bist, SS | <= 380 ps | 350.2 ps | 360.8 ps |
| macro clock at FF | no lag | least lead 11.6 ps | least lead 31.5 ps |
| static IR drop per rail at 1x load | <= 2.4% | VDD 1.24%, VSS 1.70% | VDD 1.18%, VSS 1.23% |
| global route overflow, router DRC, DRC, LVS | 0, 0, clean, clean | as the limit | as the limit |
| equivalence, gate-level bench | proved, passes | proved, 22 of 22 | proved, 22 of 22 |
| mutants (all, control) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| coverage, lines and branches | 90% | 99.4%, 96.9% | 99.4%, 96.9% |

Power figures are estimates, because the SRAM models are typical only.

## Status

The design is **signed off** and meets every target of the table. `make signoff`,
run once and uninterrupted in a clean clone at commit `774f55f` with four layout
threads (86 minutes), built layout r27 and ran the whole sign-off run full7 with
the release bars: SIGNOFF PASS, 29 checks passed, five had nothing to judge (no
frozen layout, no antenna rules in the kit, no rebuilt view, no hardened block, no
planted fault), and the record check compared its figures with those of the record
run rec27 on the same layout. Every project check in the same target passed,
the full insert load among them (160.6 mW). `make handoff` then built the views from that run and passed every read-back
check. `.ci/run` on another
clean clone of `774f55f` passed 11 of 11 steps in 19 minutes. Later commits change
documents and restate the port buffer script (`3c4bbea`); the flow rebuilt after it
gave the routed DEF of r27 byte for byte. `signoff/pending` is empty.

The RTL is frozen at commit `bd9f099` (see the specification, section "RTL
freeze"). `runs/README.rst` has every run; the run records "Run r24: power and
hold repair before any change", "Run r25: clock gating in synthesis and hold
repair on the routed design" and "Run r27: release 1.1" are the last ones.

## Known weaknesses

Each is told in full in the release notes, section "What stays weak".

- The pipeline model covers one bank and chunks of at most four groups.
- No status read can be captured inside the BIST done crossing after an abort.
- Dropping the entry count reload at a fallback shows at no port.
- Four mutants of the sign-off draw and two of the control draw survive, each with its reason.
- Stream behaviour while `test_mode` is high in mission traffic is not specified.
- The BIST pattern-timing assertion can fire from a random start before reset.
- SRAM views are typical only: slacks through macros and all power figures are estimates.
- `trst_n` must be low at power-on until `rst_n` is released; the SVF waits a fixed 1,600 TCK.
- Idempotent coupling between two words is not planted in the SRAM models.
- The routed repair counts port budgets from the tree step's reference register.
- Repair before routing still pads ends whose estimate is pessimistic (1,094 of 1,095 hold cells).
- The clock network draws more than in r24, and its buffers were not resized.
- Design and setup repair also use the hold cell HB1xp67 as a small buffer.
- The clock gates that synthesis infers are not behind the RTL's wrapper.
- The worst IR cells are large clock buffers on the M2 rail.
- The hand-off timing views are read back within a wide window.
- The cause of the M6 short of the old router seed is unknown.
- Layout runs are pinned to four threads.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `stavanger_dict` |
| `tb/` | self-checking bench, netlist benches, behavioural SRAM models with fault injection and their package `sram_test_pkg` (faults planted during a run, test-mode watch, the expected BIST status) |
| `model/` | Python reference model, stream decoder and the vector generator |
| `tests/cases/` | bench vectors written by `model/make_cases.py`, the BIST SVF written by `scripts/bist_svf.py` |
| `murphi/` | protocol models of the probe pipeline and the page messages |
| `constraints/` | SDC for the five modes |
| `flow/` | layout settings and hooks: floorplan, power grid, scan, clock tree, routing |
| `scripts/` | the project's own checks and tools: floorplan and scan, flow gate, SLVT share, clock report, power sources, macro power, IR drop per layer, hand-off read-back, pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, memory BIST and TAP (`test.rst`), integration notes, release notes |
| `runs/` | runs table, records, pictures and the sign-off figures (`signoff.csv`) |
| `tools/` | everything that names a particular tool: versions, recipes, the synthesis script |

## Use

The project needs the `signoff` command of this machine, the tools listed in
`tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
OpenROAD and KLayout with its Python module (`PYTHON_EXE`), Python 3 and Verilator.
Only a SIGNOFF PASS of the `signoff` command is a sign-off.

    make ci          # the test command: the checks of every landing
    make signoff     # rebuild to GDS, the whole sign-off run with the release bars and the project's own checks
    make handoff     # views for chip integration from the signed layout (after make signoff)
    make pictures    # the README's picture and the run record's pictures
    make model       # protocol models (outside CI; needs Debian's rumur)
    make cases       # regenerate the bench vectors from the reference model

`make ci` runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`, the
flow at full size through detailed routing, a gate on the routed database (slack,
constraint gaps, macros, supply pins, unrouted nets, router DRC), `signoff run --early`
on the placed DEF, the floorplan and scan check, the equivalence proof of the routed
netlist and three netlist simulations (scan shift, four-state, and the BIST SVF on a good
part and two faulty ones). A clean clone at commit `774f55f` took 19 minutes with 11
steps passed and none failed, and built the routed layout of r27 exactly.
`build/` holds every result; make it a link to a scratch folder.
