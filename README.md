# STAVANGER-DICT

STAVANGER-DICT is one column-encoder slice of a columnar-storage offload accelerator.
It takes 64-bit values on a 256-bit AXI4-Stream, builds a Parquet dictionary for each
column chunk in a hashed table of 8 banks, and returns RLE/bit-packed hybrid index
pages, the dictionary page and, when the dictionary stops paying, plain pages replayed
from its own buffer. It is one flat block in ASAP7 at 1.175 GHz with 26 SRAM macros,
full scan, a memory BIST over all macros and an IEEE 1149.1 TAP.

Release 1.2.1, in progress, is release 1.2 in both grades, the 1.175 GHz grade and
the 1.25 GHz grade (`clk` at 0.800 ns, `make GRADE=1250 ...`), with one RTL change
(the position that a BIST abort reports in the idle cycles before a background
change) and a fix of the repair on the routed design, laid out again as r37 and r38.
Its release run is `make signoff` of both grades, then both hand-offs, in one clean
clone at commit `3a9d8df`: sign-off runs full9 (r37) and full9g (r38). Release 1.2
(r30 and r34 at `a324fe6`) stays the signed-off release until 1.2.1 is complete.

The narrow derivative (release 1.3, `make OUTLINE=narrow ...`, build folder
`build/narrow`) is deferred and **not released**. Its figures below come from the RTL
of `bd9f099` and the flow before `e888e5b`.

![routed layout r39 (before fill), the newest 1.175 GHz layout: macros by role, cell density, pins by side, M8 and M9 mesh](doc/layout.png)

| target | limit | 1.2.1, 1.175 GHz: r37, full9 (pins moved; to be laid out again) | 1.2.1, 1.25 GHz: r38, rec38 (full9g not ended) | 1.2, 1.175 GHz: r30, full8 | 1.2, 1.25 GHz: r34, full8g | 1.3 narrow, deferred: n16, recn16 at `9f0cb75` |
|---|---|---|---|---|---|---|
| setup at SS (0.63 V, 100 C), every mode | 1.175 GHz: >= +20 ps at 0.851 ns; 1.25 GHz: >= +10 ps at 0.800 ns | +43.0 ps | +21.6 ps | +49.1 ps | +32.4 ps | +46.1 ps |
| hold at FF, every mode | >= 0 | +5.2 ps | +6.1 ps | +5.6 ps | +3.4 ps | +2.7 ps |
| hold repair cells | 1.175 GHz: <= 1,770 | 1,669 | 1,467 | 675 | 1,045 | 1,769 |
| hold cells on stream input paths, worst setup behind them | 1.25 GHz: within the 435 ps budget | | 653, +24.9 ps (rec38) | | 253, +82.8 ps | |
| logic power, full insert load (typical) | 1.175 GHz: <= 40.6 mW | 35.8 mW (160.3 mW in all) | not run | 35.5 mW (159.9 mW in all) | 38.4 mW (169.7 mW in all) | not run |
| power, parallel BIST (typical) | 1.175 GHz: <= 185.9 mW | 181.7 mW | 191.7 mW | 178.9 mW | 190.4 mW | **187.4 mW (miss)** |
| standard-cell area | 1.175 GHz: under 17,956 um2 | 17,415 um2 | 17,404 um2 | 17,290 um2 | 17,536 um2 | 17,751 um2 |
| placed cells | 1.175 GHz: under 120,642 | 107,949 | 107,649 | 106,400 | 108,980 | 109,160 |
| cells synthesized at LANES = 2 | about 93,000 | 84,673 | 84,800 | 84,524 | 84,842 | 84,524 (the 1.175 GHz netlist) |
| sustained and peak throughput | >= 75%, 100% | 98%, 100% | 98%, 100% | 98%, 100% | 98%, 100% | 98%, 100% |
| BIST run, TAP start to status with done | < 35,000 cycles | 32,397 | 32,362 | 32,398 | 32,363 | 32,398 |
| outline, utilization, aspect | <= 91,500 um2, 63% at start, <= 1.3 | 91,497 um2, 64.3%, 1.13 | 91,497 um2, 64.6% (rec38's placement figure), 1.13 | 91,497 um2, 64.2%, 1.13 | 91,497 um2, 64.5%, 1.13 | 90,189 um2, 64.9%, 1.275 (265.95 um wide) |
| pins and supply straps | the same in both grades | **signal pins moved from release 1.2's** | release 1.2's (from `flow/pins.tcl`) | release 1.2's reference | equal to r30's (read-back) | its own (300 um slot) |
| scan | 16 chains within 1% | 1,440 to 1,441, 956 lockups | not read | 1,440 to 1,441, 916 lockups | 1,440 to 1,441, 955 lockups | 1,440 to 1,441, 977 lockups |
| SLVT share (leakage of standard cells at SS) | <= 35% | 9.2% (1,175 uW) | not run | 6.4% (948 uW) | 7.8% (1,079 uW) | 6.8% (leakage not run) |
| clock insertion, func and bist, SS | <= 380 ps | 370.0 ps | 367.6 ps (flow's layout) | 355.7 ps | 375.6 ps | **390.5 ps (miss)** |
| macro clock at FF | no lag | least lead 22.5 ps | least lead 25.0 ps (flow's layout) | least lead 25.4 ps | least lead 22.1 ps | least lead 42.6 ps |
| static IR drop per rail at 1x load | <= 2.4% | VDD 1.43%, VSS 1.53% | not run | VDD 1.37%, VSS 1.35% | VDD 1.34%, VSS 1.64% | 1.42% (worst rail) |
| overflow, router DRC, DRC, LVS, equivalence, gate-level bench | 0, 0, clean, clean, proved, passes | as the limit | router DRC 0 (rec38); the rest not run | as the limit | as the limit | as the limit |
| mutants (all, control), coverage (lines, branches) | 26 of 30, 14 of 20; 90% | 26, 18; 99.4%, 96.9% | not run | 26, 18; 99.4%, 96.9% | 26, 18; 99.4%, 96.9% | passed (counts not read) |

Power figures are estimates, because the SRAM models are typical only. The signoff
bench runs each grade's RTL at that grade's clock. The locked netlist benches (scan,
four-state, SVF) run both grades' netlists at 1.175 GHz in zero delay, so the
1.25 GHz period is not simulated there.

## Status

Release 1.2.1 is **not yet signed off**, and its 1.175 GHz layout must be made
again. In one clean clone at `3a9d8df`:

- `make signoff`: run full9 on r37, SIGNOFF PASS, 29 passed, record check 20 of 20
  items against rec37, every project check passed; 131 minutes. The flow rebuilt r37's
  and r38's routed DEFs byte for byte.
- But r37's signal pins are not release 1.2's: the 1.175 GHz grade placed its own pins,
  and the placer moved them with the new netlist, while r38 took release 1.2's pins
  from `flow/pins.tcl`. CI's pin check found it (below). Both grades now place every
  signal pin from `flow/pins.tcl`, so the 1.175 GHz grade needs a new layout, record
  run and release run. r37 and full9 stand as a record of the RTL change only.
  That layout, r39, routes with +32.8 ps of setup, +6.1 ps of hold and 817 hold cells
  on the flow gate, and passes the pin check; nothing else of it has run yet.
- `make handoff` (r37): **failed** one read-back. The timing view of func and capture
  at FF gives `s_axis_tvalid` 38.6 ps of hold, and the check's sign-off figure is
  147.7 ps (window -44 to +14 ps). A flat timing of r37 with the sign-off run's FF
  parasitics gives 36.5 ps from that port (to `u_page.u_input.beat_last`), within
  2.1 ps of the view. The check takes each port's sign-off figure from the run's worst
  path per endpoint, and that endpoint's worst hold path starts at `skid_last`
  (25.0 ps), so the port's own worst path is not in the file. The check needs the
  port's own worst slack. Every other read-back passed.
- `make GRADE=1250 signoff` (run full9g on r38) and `make GRADE=1250 handoff` had not
  ended when this was written. r38's record run rec38 passed its nine checks.

`.ci/run` on a clean clone of `53c31b3` failed 1 of its 18 steps, the pin check (`make pin-placement-check`: r37's pins differ from `flow/pins.tcl`), and passed the other 17, in 36 minutes beside the release run. `signoff/pending` holds
two rows: the narrow derivative's power in parallel BIST, and the hand-off's timing
read-back reference (above). Release 1.2 (runs full8 and
full8g) and release 1.1 (run full7) were signed off on the RTL of `bd9f099`, whose
layouts report the old background after an abort in the idle cycles before a
background change. No ECO or metal-change script was needed: both new layouts are
runs of the flow from synthesis.

**Release 1.3 (narrow derivative), deferred.** Its outline (265.95 x 339.12 um,
90,189 um2, aspect 1.275) came from the 1.175 GHz netlist at 63%, and a study of five
macro arrangements chose the third tier of heap and replay buffer at the band's east
end (runs n01 to n05). Its best record run, recn16 on layout n16 at `9f0cb75`, is
SIGNOFF PASS with +46.1 ps of setup, +2.7 ps of hold and 1.42% of IR drop, but misses
two targets: clock insertion 390.5 ps (limit 380 ps) and 187.38 mW in parallel BIST
(limit 185.9 mW). The derivative's settings then moved to those of run n18
(insertion 373.6 ps, no macro lagging; 39.08 mW of logic at full insert; 187.52 mW in
parallel BIST, listed in `signoff/pending`), whose IR drop and whole sign-off were
never run. Its placement on the netlist of `3a9d8df` passes `signoff run --early` and
the floorplan and scan check (CI); nothing else of it was run on that RTL. The run
record "Runs n01 to n18" gives every figure and what stays open.

The RTL is frozen at commit `9d53528` for both grades (see the specification, sections
"RTL freeze" and "Speed grade 1.25 GHz"). `runs/README.rst` has every run; the run
record "Runs r35 to r38: both grades on the RTL of 9d53528" is the last one, and the
release notes give release 1.2.1 as far as it ran.

## Known weaknesses

The ones that matter to integration. The release notes, section "What stays weak",
give every one in full.

- SRAM views are typical only: slacks through macros and all power figures are estimates.
- `trst_n` must be low at power-on until `rst_n` is released; the SVF waits a fixed 1,600 TCK.
- Stream behaviour while `test_mode` is high in mission traffic is not specified.
- No BIST status read can be captured inside the done crossing after an abort.
- The hand-off timing views are read back within a wide window (up to 71 ps at SS).
- The 1.25 GHz grade's netlist simulations run at the locked benches' 1.175 GHz clock.
- r37 had 1,669 hold cells, near release 1.1's limit of 1,770; r39, with release 1.2's pins, has 817 on the flow gate.
- The hand-off's timing read-back takes a port's sign-off figure from the worst path of each endpoint, so it can miss the port's own worst path (r37, `s_axis_tvalid` hold at FF).
- The narrow derivative is deferred: no layout met insertion and BIST power with a SIGNOFF PASS, and none was run on the RTL of `9d53528`.

## Layout of the repository

| folder | contents |
|---|---| ---|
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

`OUTLINE=narrow` on any of these builds the narrow derivative into `build/narrow`, with
its own sign-off configuration `signoff/stavanger_dict_narrow.toml` and the 1.175 GHz
grade's netlist (release 1.3, in progress).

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
For the narrow derivative it runs, once the 1.175 GHz synthesis has passed, its
placement with `signoff run --early` and the floorplan and scan check, whose outline
rules include the slot's (die at most 270 um wide, taller than wide); its routing and
sign-off run only in `make OUTLINE=narrow signoff`.
A clean clone at the release commit `a324fe6` took 21 minutes with 16 steps passed and
none failed (while the hand-offs ran on the machine), and built the routed layout of
r30 exactly. With the derivative's chain, clean clones of `0202fa5`, `a1aca53` and `69f768c` took 18
to 20 minutes, each with 18 steps passed and none failed.
`build/` holds every result; make it a link to a scratch folder.
