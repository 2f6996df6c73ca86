# STAVANGER-DICT

STAVANGER-DICT is one column-encoder slice of a columnar-storage offload accelerator.
It takes 64-bit values on a 256-bit AXI4-Stream, builds a Parquet dictionary for each
column chunk in a hashed table of 8 banks, and returns RLE/bit-packed hybrid index
pages, the dictionary page and, when the dictionary stops paying, plain pages replayed
from its own buffer. It is one flat block in ASAP7 at 1.175 GHz with 26 SRAM macros,
full scan, a memory BIST over all macros and an IEEE 1149.1 TAP.

![routed layout, run r08](doc/layout.png)

## Status

The design is **not signed off**: no whole run of the sign-off command has been made
yet. The RTL, the reference model, the protocol models and the self-checking bench are
in place, and the bench passes all twelve runs. The layout flow takes the full design
to a routed GDS with no overflow and no router violation, and meets setup and hold at
both corners by the flow's own timing. Figures come from commit `ae230db` (layout run
r08) and `c38861e` (bench and mutants) unless the row says otherwise; `runs/README.rst`
has every run.

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 0.851 ns | setup +34.4 ps, hold +14.1 ps at FF, routed (flow estimate, not sign-off) | r08 flow gate |
| placed setup at SS (first milestone) | WNS >= -43 ps | +6 ps | r05 |
| sustained throughput, 512 distinct values | >= 75% of peak | 98% | bench `workload` |
| peak throughput, conflict-free hits | 100% | 100% | bench `peak` |
| index latency without bank conflict | <= 9 cycles | 8 (first group of a beat), checked by an RTL assertion in every run | bench |
| BIST run, TAP start to first status read with done | < 35,000 cycles | 32,398 | bench `bist` |
| cells at LANES = 2 | plan 80,000, corrected to about 95,000 | 96,114 synthesized, 121,695 placed and repaired | r08 |
| scan | 16 chains within 1% | 16 chains of 1,440 to 1,441 flops, 260 lockup latches | r08 |
| SLVT share | <= 35% | 3.4% | r08 |
| utilization, aspect | 63% at start, <= 1.3 | 63.0% at the floorplan, 65.6% routed; 1.13 | r08 |
| clock insertion, func and bist | <= 380 ps | 381.4 ps at SS (**open**) | r08 clock report |
| macro clock advance at FF | >= 20 ps | 21 of 26 macros; 5 under (**open**) | r08 clock report |
| global route overflow, router DRC | 0, 0 | 0, 0 | r08 |
| mutants over all modules | 26 of 30 | 25 of 30 (**open**) | c38861e |
| static IR drop per rail | <= 2.4% at 1x load | not run | |
| timing in all five modes, extracted, OCV | no negative slack | not run (sign-off) | |
| DRC, LVS | clean | not run (sign-off) | |

What is open stands in `signoff/pending` with its figure and cause.

## Closed and open

Closed: specification, interface and review table; reference model and vector cases;
both protocol models; full-size RTL with every planned unit; the self-checking bench
with its figures; constraints for the five modes; synthesis, floorplan, power grid,
scan insertion and stitching, clock tree, routing and GDS; equivalence of the routed
netlist to the RTL; scan-shift and four-state netlist simulations.

Open: the whole sign-off run in every mode (timing with extracted parasitics, power,
IR drop, DRC, LVS, crossings, gate-level bench); clock insertion and the macro clock
advance of five macros; one mutant short of the bar; coverage and RTL freeze.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `stavanger_dict` |
| `tb/` | self-checking bench, netlist benches, behavioural SRAM models with fault injection |
| `model/` | Python reference model, stream decoder and the vector generator |
| `tests/cases/` | bench vectors written by `model/make_cases.py` |
| `murphi/` | protocol models of the probe pipeline and the page messages |
| `constraints/` | SDC for the five modes |
| `flow/` | layout settings and hooks: floorplan, power grid, scan, clock tree, routing |
| `scripts/` | the project's own checks: floorplan and scan, flow gate, SLVT share, clock report, pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | runs table and records |
| `tools/` | everything that names a particular tool: versions, recipes, the synthesis script |

## Use

The project needs the `signoff` command of this machine, the tools listed in
`tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
OpenROAD and KLayout, Python 3 and Verilator.

    make ci          # the test command: the checks of every landing
    make signoff     # rebuild to GDS, the whole sign-off run and the project's own checks
    make model       # protocol models (outside CI; needs Debian's rumur)
    make cases       # regenerate the bench vectors from the reference model

`make ci` runs the model tests, `signoff run --only lock,design,bench,mutants`, the
flow at full size through detailed routing, a gate on the routed database (slack,
constraint gaps, macros, supply pins, unrouted nets, router DRC), `signoff run --early`
on the placed DEF, the floorplan and scan check, the equivalence proof of the routed
netlist and the two netlist simulations. It takes about 40 minutes on 4 threads.
`build/` holds every result; make it a link to a scratch folder.
