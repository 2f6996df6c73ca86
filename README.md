# STAVANGER-DICT

STAVANGER-DICT is one column-encoder slice of a columnar-storage offload accelerator.
It takes 64-bit values on a 256-bit AXI4-Stream, builds a Parquet dictionary for each
column chunk in a hashed table of 8 banks, and returns RLE/bit-packed hybrid index
pages, the dictionary page and, when the dictionary stops paying, plain pages replayed
from its own buffer. It is one flat block in ASAP7 at 1.175 GHz with 26 SRAM macros,
full scan, a memory BIST over all macros and an IEEE 1149.1 TAP.

This is release 1.2, a candidate: it adds a 1.25 GHz grade (`clk` at 0.800 ns) of the
same block beside the 1.175 GHz grade, and both build from this checkout
(`make GRADE=1250 ...` for the faster grade). Release 1.1's figures come from layout
r27 and sign-off run full7 at commit `774f55f`. Release 1.2's come from layout r30
(1.175 GHz, record run rec30 at `c6565ad`) and, for the 1.25 GHz grade, from r33
(record run rec33 at `b5ccd4d`). The grade's release layout is r34, which is r33 with
the pins of the 1.175 GHz grade (commit `756b115`). Its record run has not finished.

![routed layout r30: macros by role, cell density, pins by side, M8 and M9 mesh](doc/layout.png)

| target | limit | 1.1: r27, full7 | 1.2, 1.175 GHz: r30, rec30 | 1.2, 1.25 GHz: r33, rec33 |
|---|---|---|---|---|
| setup at SS (0.63 V, 100 C), every mode | 1.175 GHz: >= +20 ps at 0.851 ns; 1.25 GHz: >= +10 ps at 0.800 ns | +30.3 ps | +49.1 ps | +29.3 ps |
| hold at FF, every mode | >= 0 | +5.4 ps | +5.6 ps | +6.4 ps |
| hold repair cells | 1.175 GHz: <= 1,770 | 1,095 | 675 | 744 |
| logic power, full insert load (typical) | 1.175 GHz: <= 40.6 mW | 36.1 mW (160.6 mW in all) | 35.5 mW (159.9 mW in all) | 37.8 mW (169.1 mW in all) |
| power, parallel BIST (typical) | 1.175 GHz: <= 185.9 mW | 179.3 mW | 178.9 mW | 189.4 mW |
| standard-cell area | 1.175 GHz: under 17,956 um2 | 17,371 um2 | 17,290 um2 | 17,419 um2 |
| placed cells | 1.175 GHz: under 120,642 | 106,869 | 106,400 | 108,259 |
| cells synthesized at LANES = 2 | about 93,000 | 84,524 | 84,524 | 84,842 |
| sustained and peak throughput | >= 75%, 100% | 98%, 100% | 98%, 100% | 98%, 100% |
| BIST run, TAP start to status with done | < 35,000 cycles | 32,398 | 32,398 | 32,363 |
| outline, utilization, aspect | <= 91,500 um2, 63% at start, <= 1.3 | 91,497 um2, 64.6%, 1.13 | 91,497 um2, 64.5%, 1.13 | 91,497 um2, 64.6%, 1.13 |
| pins and supply straps | the same in both grades | | the drop-in reference | r33: 579 pins moved; r34: equal to r30's |
| scan | 16 chains within 1% | 1,440 to 1,441, 915 lockups | 1,440 to 1,441, 916 lockups | 1,440 to 1,441, 956 lockups |
| SLVT share (leakage of standard cells at SS) | <= 35% | 6.4% (987 uW) | 6.4% (948 uW) | 7.8% (1,038 uW) |
| clock insertion, func and bist, SS | <= 380 ps | 360.8 ps | 355.7 ps | 360.1 ps |
| macro clock at FF | no lag | least lead 31.5 ps | least lead 25.4 ps | least lead 22.3 ps |
| static IR drop per rail at 1x load | <= 2.4% | VDD 1.18%, VSS 1.23% | VDD 1.37%, VSS 1.35% | VDD 1.22%, VSS 1.33% |
| overflow, router DRC, DRC, LVS, equivalence, gate-level bench | 0, 0, clean, clean, proved, passes | as the limit | as the limit | as the limit |
| mutants (all, control), coverage (lines, branches) | 26 of 30, 14 of 20; 90% | 26, 18; 99.4%, 96.9% | 26, 18; 99.4%, 96.9% | 26, 18; 99.4%, 96.9% |

Power figures are estimates, because the SRAM models are typical only. The signoff
bench runs each grade's RTL at that grade's clock. The locked netlist benches (scan,
four-state, SVF) run both grades' netlists at 1.175 GHz in zero delay, so the
1.25 GHz period is not simulated there.

## Status

Release 1.1 is **signed off** (run full7). For release 1.2 both grades pass a whole
sign-off run with `--record` on their layouts (rec30 and rec33: SIGNOFF PASS, 28
passed), and the project's own checks passed on r33 (macro power, macro input hold,
clock report, SLVT share, floorplan and scan, flow gate, scan, four-state and three SVF
netlist simulations). `.ci/run` on a clean clone of `79cf859` passed 16 of 16 steps in
23 minutes and built r30's routed DEF. The pin check's recipe was then rewritten
(`6dc852b`), and its CI steps with synthesis and layout passed again on a clean clone. The drop-in comparison then found r33's pins
moved against r30's (579 of 627); r34 takes r30's pins and its abstract matches r30's.
**Still open** for release 1.2: the record run of r34, `make signoff` of both grades at
one release commit in clean clones, and both hand-offs with their read-backs.
`signoff/pending` is empty.

The RTL is frozen at commit `bd9f099` for both grades (see the specification, sections
"RTL freeze" and "Speed grade 1.25 GHz"). `runs/README.rst` has every run; the run
records "Run r27 at 0.800 ns: the 1.25 GHz grade before any change" and "Runs r28 to
r34: the 1.25 GHz grade" are the last ones.

## Known weaknesses

The ones that matter to integration. The release notes, section "What stays weak",
give every one in full.

- SRAM views are typical only: slacks through macros and all power figures are estimates.
- `trst_n` must be low at power-on until `rst_n` is released; the SVF waits a fixed 1,600 TCK.
- Stream behaviour while `test_mode` is high in mission traffic is not specified.
- No BIST status read can be captured inside the done crossing after an abort.
- The hand-off timing views are read back within a wide window (up to 71 ps at SS).
- The 1.25 GHz grade's netlist simulations run at the locked benches' 1.175 GHz clock.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `stavanger_dict` |
| `tb/` | self-checking bench, netlist benches, behavioural SRAM models with fault injection and their package `sram_test_pkg` (faults planted during a run, test-mode watch, the expected BIST status) |
| `model/` | Python reference model, stream decoder and the vector generator |
| `tests/cases/` | bench vectors written by `model/make_cases.py`, the BIST SVF written by `scripts/bist_svf.py` |
| `murphi/` | protocol models of the probe pipeline and the page messages |
| `constraints/` | SDC for the five modes |
| `flow/` | layout settings and hooks: floorplan, power grid, scan, clock tree, routing; `pins.tcl`, the pins of both grades, written by `make pin-placement` |
| `scripts/` | the project's own checks and tools: floorplan and scan, flow gate, SLVT share, clock report, power sources, macro power, IR drop per layer, hand-off read-back, pictures |
| `signoff/` | sign-off configurations of both grades (the 1.25 GHz one written by `scripts/grade_config.py`), locked limits, open items |
| `designs/` | the 1.25 GHz grade's design description, written by `scripts/grade_config.py` from `design.json` |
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

`GRADE=1250` on any of these builds the 1.25 GHz grade instead, into `build/g1250`
(`make GRADE=1250 signoff`, then `make GRADE=1250 handoff` after the 1.175 GHz
grade's `make handoff`, whose abstract the grade's read-back compares with).

`make ci` runs, for the 1.175 GHz grade, the model tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow at full size through detailed routing, a
gate on the routed database (slack, constraint gaps, macros, supply pins, unrouted nets,
router DRC), `signoff run --early` on the placed DEF, the floorplan and scan check, the
equivalence proof of the routed netlist and three netlist simulations (scan shift,
four-state, and the BIST SVF on a good part and two faulty ones). Beside them it runs,
for the 1.25 GHz grade, the check that its configuration is current, its synthesis,
its placement with `signoff run --early` and the floorplan and scan check; the grade's
routing and sign-off run only in `make GRADE=1250 signoff`. A check that the committed
pin list (`flow/pins.tcl`) still holds the 1.175 GHz grade's pins runs after the layout.
A clean clone at commit `79cf859` took 23 minutes with 16 steps passed and none failed
(with a sign-off run beside it on the machine), and built the routed layout of r30
exactly.
`build/` holds every result; make it a link to a scratch folder.
