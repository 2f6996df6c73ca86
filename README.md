# STAVANGER-DICT

STAVANGER-DICT is one column-encoder slice of a columnar-storage offload accelerator.
It takes 64-bit values on a 256-bit AXI4-Stream, builds a Parquet dictionary for each
column chunk in a hashed table of 8 banks, and returns RLE/bit-packed hybrid index
pages, the dictionary page and, when the dictionary stops paying, plain pages replayed
from its own buffer. It is one flat block in ASAP7 at 1.175 GHz with 26 SRAM macros,
full scan, a memory BIST over all macros and an IEEE 1149.1 TAP.

This is release 1.0 (see `doc/release.rst`).

![routed layout r23: macros by role, cell density, pins by side, M8 and M9 mesh](doc/layout.png)

| target | limit | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 0.851 ns | setup +23.6 ps, hold +11.5 ps (FF); 120 slack items of five modes and three corners pass, extracted | full5 |
| sustained throughput, 512 distinct values | >= 75% of peak | 98% | full5, bench `workload` |
| peak throughput, conflict-free hits | 100% | 100% | full5, bench `peak` |
| index latency without bank conflict | <= 9 cycles | 8 (first group of a beat), checked by an RTL assertion in every run | full5, bench |
| BIST run, TAP start to first status read with done | < 35,000 cycles | 32,398 | full5, bench `bist` |
| BIST and TAP on the final netlist | start, pass and failing macro read back | the SVF passes a good part and reads macro 22, address 200 on a part with a planted fault | r23, `make svf-sim` |
| cells at LANES = 2 | plan 80,000, corrected to about 95,000 | 96,088 synthesized, 120,642 placed and repaired | full5 |
| outline | <= 91,500 um2 | 91,497 um2 (321.5 x 284.6 um) | full5 |
| utilization, aspect | 63% at start, <= 1.3 | 65.4% routed; 1.13 | full5 |
| scan | 16 chains within 1% | 16 chains of 1,440 to 1,441 flops, 261 lockup latches | r23, floorplan check and hand-off trace |
| SLVT share | <= 35% | 4.5% | r23, `make signoff` |
| clock insertion, func and bist | <= 380 ps | 350.6 ps at SS | r23 clock report |
| macro clock at FF | no lag; 20 ps advance planned | no macro lags; 25 of 26 lead by 20 ps or more, key bank 4 by 11.6 ps with +22.1 ps of input hold slack | r23 clock report, full5 |
| global route overflow, router DRC | 0, 0 | 0, 0 | r23, full5 |
| DRC, LVS | clean | clean; ASAP7 has no LVS deck, so the GDS was traced to the cells' pins | full5 |
| equivalence, netlist simulation | proved, passes | routed netlist proved equal; every bench run passes on both netlists | full5 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | full5 |
| coverage | 90% of lines and branches | 99.4% of lines, 96.9% of branches | full5 |
| power (typical), BIST and full insert load | | 185.9 mW (130.1 mW in the macros) and 169.7 mW | full5, power_insert |
| macro power | each at least 7, 4 or 2.5 mW | every macro at or over its figure on both workloads | `make signoff` on r23 |
| static IR drop per rail | <= 2.4% at 1x load | VDD 1.24% (8.7 mV), VSS 1.70% (11.9 mV) | full5 |

## Status

The design is **signed off**. `make signoff` in a clean clone at commit `a0f1990`
built layout r23 with four threads, and its sign-off run stopped at once because the
release bars can't record figures. At commit `27aaad2`, which records the figures of
r22 and changes only the Makefile beside them, `make signoff` in the same clone kept
the layout and ran the whole sign-off run full5 with the release bars (`signoff run
--release`): SIGNOFF PASS, 29 checks passed and five had
nothing to judge (no frozen layout, no antenna rules in the kit, no rebuilt view, no
hardened block, no planted fault). The project's own checks in the same target all
passed: the second power run with full insert load, macro power against its figure
on both workloads, the clock report, the SLVT share, the floorplan and scan check,
the flow gate, and the scan-shift, four-state and BIST SVF netlist simulations.
`make handoff` then built the views from that run, and every read-back check passed
(`doc/integration.rst`). `signoff/pending` is empty.

The RTL is frozen at commit `bd9f099` (see the specification, section "RTL
freeze"). Every figure above comes from run r23 and its sign-off run full5, at the
commit named above. Commits after it change documents, records, pictures and the
pending list, which is now empty, and one flow commit (`2080607`) that moves the
constraint re-read after the clock tree into a script of its own; its rebuild gave
r23's clock tree DEF and routed netlist byte for byte.
`runs/README.rst` has every run, and `runs/r22_r23_signoff.rst` the last two.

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
- Three mutants of the control draw survive, and we found no port at which they show.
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
  - `sram_256x128.sv:64` removes the `test_mode` gate of one replay macro. It shows
    only with `test_mode` high while that macro is accessed. The RTL bench keeps
    `test_mode` low, since the specification defines no port behaviour for stream
    traffic in capture mode.
- The SRAM timing views are typical only, so every slack through a macro is an
  estimate, and macro power is what their Liberty gives.
- The BIST start level is unknown until the TAP is reset, so `trst_n` must be low at
  power-on until `rst_n` has been released. The BIST SVF waits a fixed 1,600 TCK,
  which holds for a `clk` period of up to 0.990 ns, and it has been played in
  zero-delay simulation only, with one planted fault.
- Repair at global routing counts port budgets from the register that the clock
  tree step chose, which lay 5 to 8 ps after the mean clock arrival on r21. The
  flow gate and sign-off take the register nearest the mean of the layout that
  they judge (run r21's record).
- One macro, key bank 4, leads its input registers by 11.6 ps at FF, under the
  planned 20 ps, and holds its inputs by repair buffers (+22.1 ps of hold slack at
  FF in every mode, run full5).
- The worst cells of the IR drop are large clock buffers whose current runs along
  the M2 rail to the next M5 strap, so the drop there depends on where the tree
  builder puts its buffers.
- The hand-off timing views are in func mode only, and the views read within
  30 ps worse and 10 ps better than sign-off at the stream ports, a window chosen
  after the first comparison on r17. The SRAM macros in the GDS are empty cells,
  because the kit's SRAM models have no layout. M8 and M9 are not obstructed in the
  abstract, so a top grid must not cross the block on them.
- The SVF runs on the netlist plant one fault, a rising transition fault in macro
  22. Two fault kinds of the SRAM models (`sa0` and `tff`) are planted in no run,
  and coupling between bits of one word was not simulated.
- Layout runs are pinned to four threads, so that CI and `make signoff` build the
  same layout (the clock tree of CI at `27aaad2` equals r23's). Runs before r20 used
  other counts and are not rebuilt by the current flow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `stavanger_dict` |
| `tb/` | self-checking bench, netlist benches, behavioural SRAM models with fault injection |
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
and a faulty part). A clean clone at commit `df7018e` took 15 minutes with 11 steps
passed and none failed, and built the clock tree of r23 exactly.
`build/` holds every result; make it a link to a scratch folder.
