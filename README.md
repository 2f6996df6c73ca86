# STAVANGER-DICT

STAVANGER-DICT is one column-encoder slice of a columnar-storage offload accelerator.
It takes 64-bit values on a 256-bit AXI4-Stream, builds a Parquet dictionary for each
column chunk in a hashed table of 8 banks, and returns RLE/bit-packed hybrid index
pages, the dictionary page and, when the dictionary stops paying, plain pages replayed
from its own buffer. It is one flat block in ASAP7 at 1.175 GHz with 26 SRAM macros,
full scan, a memory BIST over all macros and an IEEE 1149.1 TAP.

Release 1.2.1 is release 1.2 in both grades, the 1.175 GHz grade and the
1.25 GHz grade (`clk` at 0.800 ns, `make GRADE=1250 ...`), with one RTL change
(the position that a BIST abort reports in the idle cycles before a background
change), a fix of the repair on the routed design and a hand-off read-back that
takes each port's own worst path. Its layouts are r39 (1.175 GHz) and r40
(1.25 GHz), both on release 1.2's pins; r40 is the 1.25 GHz flow with a slew ECO
stage on the routed database, which upsized two repeaters that were over the slew
limit. Both grades are signed off (SIGNOFF PASS, every project check and read-back
passed): the 1.175 GHz grade at `3164d51`, the 1.25 GHz grade at `b2d7689` (see
Status).

The narrow derivative (release 1.3, `make OUTLINE=narrow ...`, build folder
`build/narrow`) is deferred and **not released**. Its figures below come from the RTL
of `bd9f099` and the flow before `e888e5b`.

![routed layout r39 (before fill), the released 1.175 GHz layout of 1.2.1: macros by role, cell density, pins by side, M8 and M9 mesh](doc/layout.png)

| target | limit | 1.2.1, 1.175 GHz: r39, full10 | 1.2.1, 1.25 GHz: r40, full11g | 1.2, 1.175 GHz: r30, full8 | 1.2, 1.25 GHz: r34, full8g | 1.3 narrow, deferred: n16, recn16 at `9f0cb75` |
|---|---|---|---|---|---|---|
| setup at SS (0.63 V, 100 C), every mode | 1.175 GHz: >= +20 ps at 0.851 ns; 1.25 GHz: >= +10 ps at 0.800 ns | +38.3 ps | +21.2 ps | +49.1 ps | +32.4 ps | +46.1 ps |
| hold at FF, every mode | >= 0 | +5.1 ps | +6.1 ps | +5.6 ps | +3.4 ps | +2.7 ps |
| hold repair cells | 1.175 GHz: <= 1,770 | 817 | 1,467 | 675 | 1,045 | 1,769 |
| hold cells on stream input paths, worst setup behind them | 1.25 GHz: within the 435 ps budget | | 653, +24.9 ps (rec38, on r38) | | 253, +82.8 ps | |
| logic power, full insert load (typical) | 1.175 GHz: <= 40.6 mW | 36.5 mW (161.0 mW in all) | 37.6 mW (169.0 mW in all) | 35.5 mW (159.9 mW in all) | 38.4 mW (169.7 mW in all) | not run |
| power, parallel BIST (typical) | 1.175 GHz: <= 185.9 mW | 183.0 mW | 191.7 mW | 178.9 mW | 190.4 mW | **187.4 mW (miss)** |
| standard-cell area | 1.175 GHz: under 17,956 um2 | 17,488 um2 | 17,404 um2 | 17,290 um2 | 17,536 um2 | 17,751 um2 |
| placed cells | 1.175 GHz: under 120,642 | 107,967 | 107,649 | 106,400 | 108,980 | 109,160 |
| cells synthesized at LANES = 2 | about 93,000 | 84,673 | 84,800 | 84,524 | 84,842 | 84,524 (the 1.175 GHz netlist) |
| sustained and peak throughput | >= 75%, 100% | 98%, 100% | 98%, 100% | 98%, 100% | 98%, 100% | 98%, 100% |
| BIST run, TAP start to status with done | < 35,000 cycles | 32,397 | 32,362 | 32,398 | 32,363 | 32,398 |
| outline, utilization, aspect | <= 91,500 um2, 63% at start, <= 1.3 | 91,497 um2, 64.4%, 1.13 | 91,497 um2, 64.3%, 1.13 | 91,497 um2, 64.2%, 1.13 | 91,497 um2, 64.5%, 1.13 | 90,189 um2, 64.9%, 1.275 (265.95 um wide) |
| pins and supply straps | the same in both grades | release 1.2's (abstract equal to release 1.2's) | release 1.2's (abstract equal to r39's and release 1.2's) | release 1.2's reference | equal to r30's (read-back) | its own (300 um slot) |
| scan | 16 chains within 1% | 1,440 to 1,441, 950 lockups | 1,440 to 1,441, 938 lockups | 1,440 to 1,441, 916 lockups | 1,440 to 1,441, 955 lockups | 1,440 to 1,441, 977 lockups |
| SLVT share (leakage of standard cells at SS) | <= 35% | 6.7% (1,046 uW) | 8.4% (leakage not run) | 6.4% (948 uW) | 7.8% (1,079 uW) | 6.8% (leakage not run) |
| clock insertion, func and bist, SS | <= 380 ps | 362.3 ps | 367.6 ps | 355.7 ps | 375.6 ps | **390.5 ps (miss)** |
| macro clock at FF | no lag | least lead 41.0 ps | least lead 24.8 ps | least lead 25.4 ps | least lead 22.1 ps | least lead 42.6 ps |
| static IR drop per rail at 1x load | <= 2.4% | VDD 1.40%, VSS 1.53% | VDD 1.44%, VSS 1.40% | VDD 1.37%, VSS 1.35% | VDD 1.34%, VSS 1.64% | 1.42% (worst rail) |
| overflow, router DRC, DRC, LVS, equivalence, gate-level bench | 0, 0, clean, clean, proved, passes | as the limit | as the limit (worst slew at SS 293.9 ps, limit 320 ps) | as the limit | as the limit | as the limit |
| mutants (all, control), coverage (lines, branches) | 26 of 30, 14 of 20; 90% | 26, 18; 99.4%, 96.9% | 26, 18; 99.4%, 96.9% | 26, 18; 99.4%, 96.9% | 26, 18; 99.4%, 96.9% | passed (counts not read) |

Power figures are estimates, because the SRAM models are typical only. The signoff
bench runs each grade's RTL at that grade's clock. The locked netlist benches (scan,
four-state, SVF) run both grades' netlists at 1.175 GHz in zero delay, so the
1.25 GHz period is not simulated there.

## Status

Release 1.2.1 is signed off in both grades, each in a clean clone of its own.

- 1.175 GHz (r39): one clone, cloned at `0dce869`, where the flow rebuilt r39's
  routed DEF byte for byte, then fast-forwarded to the release commit `3164d51`,
  which changes only `runs/signoff.csv` (r39's figures) and `tools/README.rst`.
  `make signoff` (run full10): SIGNOFF PASS, 29 passed, record check 20 of 20
  against rec39 and rec37; every project check passed (power targets, macro
  power, macro input hold, clock report, SLVT share, floorplan and scan, flow
  gate, scan-shift, four-state and BIST SVF netlist simulations); 135 minutes.
  `make handoff`: every read-back passed, in 23 minutes. The abstract has release
  1.2's checksum, so r39 drops into release 1.2's slot. The slew ECO stage that
  came later finds no pin over a limit on r39 and writes nothing: CI's flow on a
  clean clone of `b2d7689` rebuilt r39's routed DEF byte for byte.
- 1.25 GHz (r40): one clone of `b2d7689`. `make GRADE=1250 signoff` (run
  full11g) rebuilt the grade from synthesis: SIGNOFF PASS, 29 passed, record
  check 20 of 20, and every project check passed; worst slew at SS 293.9 ps
  against the limit of 320 ps; 178 minutes, beside CI for part of it.
  `make GRADE=1250 handoff` (with the 1.175 GHz grade's hand-off abstract as the
  slot reference): every read-back passed, in 31 minutes, and its abstract equals
  the 1.175 GHz grade's (release 1.2's LEF checksum).

r40 is r38's flow with the slew ECO stage (`flow/eco_slew.tcl`, `c197d83` and
`ab925ba`). r38 had failed its sign-off (run full10g, at `3164d51`) on one pin
over the slew limit at SS, `wire32607/Y` at 354 ps against 320 ps, which the
routed repair had warned of and the flow gate then did not count. The stage
times the routed database on the flow gate's extraction, upsizes the driver of
each pin over its slew limit until the pin is 10% under it, routes the touched
nets again and fails if any pin stays over. On r38's routed database it upsized
`wire32607` and `rebuffer27531` from BUFx3 to BUFx4 and routed four nets again
with no router violation. The first, hand-made form of that ECO,
`flow/eco/r38_slew.tcl`, stays outside the build and CI; it runs on r38's
`6_1_fill.odb` as of commit `c72a706` (run record "Runs r35 to r38").

The hand-off's timing read-back now compares each view with the port's own worst
path in a flat timing of the final layout, which must agree within 3 ps with the
sign-off run's table wherever that holds the same path (`0dce869`; integration
notes, section "Read-back"). On r37 the old check had failed `s_axis_tvalid`
hold at FF against a path that does not start at the port.

`.ci/run` on a clean clone of `8e87ea5` passed all 18 steps in 30 minutes and rebuilt r39's routed DEF byte for byte; the later commits change documents and `runs/signoff.csv` only. On `b2d7689` it had passed 18 of 18 in 32 minutes, after an attempt on that commit that was stopped once its layout and flow gate steps had passed, to leave memory to the release run beside it. `signoff/pending` holds one row: the narrow derivative's power in parallel BIST. Release 1.2 (runs full8 and full8g) and release 1.1 (run full7) were
signed off on the RTL of `bd9f099`, whose layouts report the old background after an
abort in the idle cycles before a background change. Release 1.2's layouts are runs
of the flow from synthesis, with no ECO. r37 (1.175 GHz, full9)
is superseded, because the placer moved its signal pins; it stands in the run record
as a record of the RTL change only.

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
record "Runs r35 to r38: both grades on the RTL of 9d53528" is the last one (it holds
r39, r40 and the release runs too), and the release notes, section "Release 1.2.1", give
every figure and the hand-offs' checksums.

## Known weaknesses

The ones that matter to integration. The release notes, section "What stays weak",
give every one in full.

- SRAM views are typical only: slacks through macros and all power figures are estimates.
- `trst_n` must be low at power-on until `rst_n` is released; the SVF waits a fixed 1,600 TCK.
- Stream behaviour while `test_mode` is high in mission traffic is not specified.
- No BIST status read can be captured inside the done crossing after an abort.
- The hand-off timing views are read back within a wide window (up to 71 ps at SS).
- The 1.25 GHz grade's netlist simulations run at the locked benches' 1.175 GHz clock.
- The slew ECO stage upsizes only the cell that drives a pin over its limit, within its own family; a miss read on a load pin, or one that only a buffer or a reroute would mend, stops the flow with an error. r40's worst remaining slew at SS, 293.9 ps, is a pin the stage did not touch.
- r38 (1.25 GHz) has 653 hold cells on stream input paths with +24.9 ps of setup behind them (r34: 253, +82.8 ps). r40 has the same hold cells (the ECO stage added or removed none); its classes were not measured again.
- Why r39 has 817 hold cells and r37, with the same netlist and its own pins, 1,669 (1,088 against 282 between registers) was not studied.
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
gate on the routed database (slack, slew and capacitance limits, constraint gaps, macros, supply pins, unrouted nets,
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
