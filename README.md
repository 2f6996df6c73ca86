# STAVANGER-DICT

STAVANGER-DICT is one column-encoder slice of a columnar-storage offload accelerator.
It takes 64-bit values on a 256-bit AXI4-Stream, builds a Parquet dictionary for each
column chunk in a hashed table of 8 banks, and returns RLE/bit-packed hybrid index
pages, the dictionary page and, when the dictionary stops paying, plain pages replayed
from its own buffer. It is one flat block in ASAP7 at 1.175 GHz with 26 SRAM macros,
full scan, a memory BIST over all macros and an IEEE 1149.1 TAP.

This is release 1.0.1 (see `doc/release.rst`).

![routed layout r24: macros by role, cell density, pins by side, M8 and M9 mesh](doc/layout.png)

| target | limit | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 0.851 ns | setup +25.6 ps, hold +11.8 ps (FF); 120 slack items of five modes and three corners pass, extracted | full6 |
| sustained throughput, 512 distinct values | >= 75% of peak | 98% | full6, bench `workload` |
| peak throughput, conflict-free hits | 100% | 100% | full6, bench `peak` |
| index latency without bank conflict | <= 9 cycles | 8 (first group of a beat), checked by an RTL assertion in every run | full6, bench |
| BIST run, TAP start to first status read with done | < 35,000 cycles | 32,398 | full6, bench `bist` |
| BIST fault classes | stuck-at, transition, coupling, address decoder | nine planted faults read back with the derived macro, address, background and element, on RTL and both netlists | full6, bench `bist_faults` |
| BIST and TAP on the final netlist | start, pass and failing macro read back | the SVF passes a good part, reads macro 22, address 200 on a part with a transition fault and macro 16, address 77, background 4 on one with a coupling fault in a word | r24, `make svf-sim` |
| cells at LANES = 2 | plan 80,000, corrected to about 95,000 | 96,088 synthesized, 120,642 placed and repaired | full6 |
| outline | <= 91,500 um2 | 91,497 um2 (321.5 x 284.6 um) | full6 |
| utilization, aspect | 63% at start, <= 1.3 | 65.4% routed; 1.13 | full6 |
| scan | 16 chains within 1% | 16 chains of 1,440 to 1,441 flops, 261 lockup latches | r24, floorplan check and hand-off trace |
| SLVT share | <= 35% | 4.5% | r24, `make signoff` |
| clock insertion, func and bist | <= 380 ps | 350.2 ps at SS | r24 clock report |
| macro clock at FF | no lag; 20 ps advance planned | no macro lags; 25 of 26 lead by 20 ps or more, key bank 4 by 11.6 ps with +22.0 ps of input hold slack | r24 clock report, full6 |
| global route overflow, router DRC | 0, 0 | 0, 0 (router at its default seed) | r24, full6 |
| DRC, LVS | clean | clean; ASAP7 has no LVS deck, so the GDS was traced to the cells' pins | full6 |
| equivalence, netlist simulation | proved, passes | routed netlist proved equal; every bench run passes on both netlists | full6 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | full6 |
| coverage | 90% of lines and branches | 99.4% of lines, 96.9% of branches | full6 |
| power (typical), BIST and full insert load | | 185.9 mW (130.1 mW in the macros) and 169.6 mW | full6, power_insert |
| macro power | each at least 7, 4 or 2.5 mW | every macro at or over its figure on both workloads | `make signoff` on r24 |
| static IR drop per rail | <= 2.4% at 1x load | VDD 1.24% (8.7 mV), VSS 1.70% (11.9 mV) | full6 |

## Status

The design is **signed off**. `make signoff`, run once and uninterrupted in a clean
clone at commit `053a82a` with four layout threads, built layout r24 and ran the
whole sign-off run full6 with the release bars: SIGNOFF PASS, 29 checks passed,
five had nothing to judge (no frozen layout, no antenna rules in the kit, no rebuilt
view, no hardened block, no planted fault), and the record check compared the
figures with those of the same layout. Every project check in the same target
passed. `make handoff` then built the views from that run and passed every read-back
check, and `.ci/run` on another clean clone of the same commit passed 11 of 11
steps in 21 minutes. `signoff/pending` is empty.

The RTL is frozen at commit `bd9f099` (see the specification, section "RTL
freeze"). Every figure above comes from r24 and full6 at commit `053a82a`. Later
commits change documents and pictures, and move the reading and comparison of
an expected BIST status into the SRAM models' package for both testbenches and
the stream budgets of the hand-off timing check into one list. The layout, RTL and
constraints are those of `053a82a`. On those commits the sign-off function
checks, the gate simulation on r24's netlists, every bench run, the netlist
simulations and the hand-off read-back passed again (run record "Run r24: release
1.0.1", last section). `runs/README.rst` has every run, and the run records "Run
r24: the router at its default seed" and "Run r24: release 1.0.1" the last ones.

## Closed and open

Closed: specification, interface and review table; reference model and vector cases;
both protocol models; full-size RTL with every planned unit, frozen; the
self-checking bench with its figures, its mutants and its coverage; constraints for
the five modes; synthesis, floorplan, power grid, scan insertion and stitching, clock
tree, routing and GDS; the whole sign-off; the project's own checks; the hand-off
views, the integration notes and the BIST description with its SVF.

Open: nothing is open against a target. The weaknesses below are known and listed.

Weaknesses that are known and listed:

- The pipeline model holds the built re-read, write throttle and entry lifetime only
  for one bank and for chunks of at most four groups, which keeps it within five
  minutes. Its lifetime margin is one edge.
- Each reset is tested at its minimum length in every cycle of the BIST crossings,
  but no status read can be captured inside the done crossing after an abort,
  because changing the instruction takes 12 `tck`. A start or abort that `trst_n`
  cuts in the first two `clk` cycles of its passage may go either way, and the bench
  accepts both.
- Without the reload of the probe core's entry count at a fallback every bench run
  still passes. We found no port at which it shows, since the chunk stays plain until
  its end reloads the count, so the protocol model's rule 7 rests on the dictionary
  page count alone, which the case `count_load` checks.
- Four mutants of the sign-off draw survive: three change only an SRAM's idle pins,
  an unused read or one address bit at every access, which the command's own
  analysis does not finish on a design of this size, and one is the redundant idle
  guard of the sweep (`probe_core.sv:77`).
- Two mutants of the control draw survive, and we found no port at which they show.
  - `allocator.sv:484` marks a forwarding entry landed on any write of its lane.
    At two lanes only the neighbouring groups' writes can do that while the entry
    waits, and with at most three writes queued on one bank its own write follows
    within three cycles and restarts the age count, so forwarding never stops
    early. At four lanes up to seven writes can queue on one bank, so the mutant
    could show there.
  - `page_controller.sv:196` drops the reset of `config_load`. The pulse can only
    be set at the first edge of a reset, from the last state of a CONFIGURE, and the
    configuration registers are still held at the second edge, because the
    internal reset is high for at least two.
- The specification defines no stream behaviour while `test_mode` is high in
  mission traffic, nor whether traffic may resume after it without a reset. The
  resets runs check that no macro is accessed in that window and reset the block
  after it. The streams inside the window are not checked. The SRAM models learn
  of the window from a bit that the bench sets beside `test_mode`, not from the
  pin, and they need their package `sram_test_pkg` compiled ahead of them, which
  every compile list of the project and of the sign-off command does.
- The assertion on the BIST pattern timing in `mbist_controller.sv` can fire at the
  first `clk` edge of a run that starts from a random state before the reset has
  acted (seen in two of six random starts of a fault-free BIST run in Verilator).
  No bench run of the sign-off starts a BIST run that way, and the RTL is frozen.
- The SRAM timing views are typical only, so every slack through a macro is an
  estimate, and macro power is what their Liberty gives.
- The BIST start level is unknown until the TAP is reset, so `trst_n` must be low at
  power-on until `rst_n` has been released. The BIST SVF waits a fixed 1,600 TCK,
  which holds for a `clk` period of up to 0.990 ns, and it has been played in
  zero-delay simulation only, with two planted faults.
- The SRAM models plant every fault kind in some run except the idempotent
  coupling between two words, and state coupling is not modelled.
- Repair at global routing counts port budgets from the register that the clock
  tree step chose, which lay 5 to 8 ps after the mean clock arrival on r21. The
  flow gate and sign-off take the register nearest the mean of the layout that
  they judge (run r21's record).
- One macro, key bank 4, leads its input registers by 11.6 ps at FF, under the
  planned 20 ps, and holds its inputs by repair buffers (+22.0 ps of hold slack
  at FF in every mode, run full6).
- The worst cells of the IR drop are large clock buffers whose current runs along
  the M2 rail to the next M5 strap, so the drop there depends on where the tree
  builder puts its buffers.
- The hand-off timing views read within a window derived in the integration notes
  (71 ps below and 24 ps above sign-off at SS, 44 and 14 at FF), wider than the
  differences seen, because the port net term is bounded from the worst scan
  input and applied to every port. A stream input is compared with the worst
  sign-off path that ends at a register from that port, which may not be the
  worst path from the port. The shift and capture views equal the func view of
  their corner apart from their names, since the case values touch only inputs
  without arcs in a view. The FF constraint files may list the macro derates in
  another order from one build to the next, which changes their checksums and not
  their content. The SRAM macros in the GDS are empty cells, because the kit's SRAM
  models have no layout.
- The M6 short for which the router's seed had been set could not be reproduced at
  the commit that set it, so its cause is unknown (run r24's record).
- Layout runs are pinned to four threads, so that CI and `make signoff` build the
  same layout. Runs before r20 used other counts and are not rebuilt by the
  current flow.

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
part and two faulty ones). A clean clone at commit `053a82a` took 21 minutes with 11 steps passed and none failed, and built the routed layout of r24 exactly.
`build/` holds every result; make it a link to a scratch folder.
