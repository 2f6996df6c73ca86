Run r27: release 1.1
====================

r25 (run record "Run r25: clock gating in synthesis and hold repair on the routed
design") met the hold buffer count and the power of release 1.1 in its layout
runs, and its whole sign-off run rec25 then failed on two checks. Both came from
the clock gates of synthesis, not from the hold repair. This record holds the
two fixes, the layouts r26 and r27 that followed, and the release.

The record run of r25
---------------------

rec25 (``signoff run --record``, commit ``de0bf52``, layout r25) ended in two
items that failed::

    FAIL  electrical   30 of 31 items passed, 1233 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tuser[0]
    ERROR ir           1 of 2 items passed, 1873 s
            error drop/VDD: power.sources: ['M9', 17.857, 277.0] lies on no wire of VDD

The gated netlist needs 814 um2 less cell area, and the floorplan script, which
derives the core height from the cell area, built a die 4.05 um lower (321.5 x
280.5 um). The supply straps then stopped short of the bump sources of the
sign-off configuration, which follow the die of RTL freeze. The outline is fixed
at RTL freeze, so the core now keeps its height of 1,046 rows
(``FROZEN_CORE_HEIGHT``), and a netlist that needs more rows stops the floorplan
(seen with a frozen height of 200 um). ``.ci/run`` on a clean clone of
``cdaed36`` failed its floorplan step on the same cause (10 of 11 steps passed,
18 minutes): the bump sources differed from the bump rule on that layout.

``s_axis_tuser[0]`` selects the parts of a beat, and on r25 it reached the
enables of the input stage's new clock gates. Timing-driven placement dropped its
port buffer and hung two cells on the port net. r24 had a buffer on every port.
After the scan stitch, every signal port now meets exactly one buffer, and its
net is marked so that no later repair changes it. On the layout of r26, 558 ports
kept their buffer and 38 got a new one: ``s_axis_tuser[0]``, ``trst_n`` and the
scan outputs, whose last flop also drives logic.

rec25 passed every other check that had run by then: lock, size,
placement, design, structure, grid, bench, coverage, crossings, LVS, parasitics,
slack (120 of 120), corners, equivalence, macros, power, RTL and the gate-level
bench (22 of 22). rec25 was stopped after that, since its layout would not be
the release.

r26 and r27
-----------

r26 was r25 with the frozen outline alone. Its routed repair ended at +19.8 ps of
setup on its own extraction, with 937 hold cells, and it kept the port fault, so
it went no further. r27 adds the port buffers (commit ``9edefd8``). Its floorplan
check first failed chain 0 after 602 flops, because repair had put a pair of
``CKINVDCx20`` clock inverters between two flops of the chain, which the trace did
not pass. The scan shift simulation shifted all 16 chains. The floorplan check,
the hand-off trace and the equivalence script now pass through clock inverters
(commits ``18accc1`` and ``f9e0f08``), and r27 passes:

========================================= ========= ========= =========
figure                                    r24       r25       r27
========================================= ========= ========= =========
hold cells: tree, global route, routed    1,701,    1,055,    672,
                                          1,839     608, 10   422, 1
hold cells in all                         3,540     1,673     1,095
setup at SS, sign-off (ps)                +25.6     +36.1 (1) +30.3
hold at FF, sign-off (ps)                 +11.8     n/a       +5.4
register clock at SS (ps)                 298.4 to  302.9 to  308.2 to
                                          350.2     373.9     360.8
least macro lead at FF (ps)               11.6      25.1      31.5
hold cells in macro input cones           31        0         0
lockup latches                            261       917       915
SLVT share                                4.5%      13.0%     6.4%
========================================= ========= ========= =========

(1) on r25a, without the hold changes, in run ``--only power,slack``.

r27's record run rec27 at commit ``9edefd8`` (in a worktree of that commit, four
layout threads, 74 minutes) gave SIGNOFF PASS with 28 checks passed and wrote
``runs/signoff.csv``::

    PASS  electrical   31 of 31 items passed, 1653 s
    PASS  slack        120 of 120 items passed, 1666 s
    PASS  ir           2 of 2 items passed, 2254 s
    PASS  mutants      2 of 2 items passed, 3177 s
    SIGNOFF PASS stavanger_dict: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +30.3 ps at SS and hold +5.4 ps at FF in every mode, 179.3 mW in
parallel BIST (129.9 mW in the macros), IR drop 1.18% (VDD) and 1.23% (VSS),
17,371 um2 of cells, 106,869 placed cells, 84,524 synthesized cells, 1.904 m of
wire. The power run at full insert load on the same layout (``--only power -D
workload=full_insert``) gave 160.6 mW, 36.1 mW of it logic::

    group                          cells  internal switching  leakage   Liberty  macro_mw     total
    clock network                   2942     5.357     7.115    0.074    12.545     0.000    12.545
    registers                      23098    14.292     1.255    0.015    15.561     0.000    15.561
    lockup latches                   915     0.201     0.043    0.000     0.244     0.000     0.244
    combinational logic            61129     1.505     2.695    0.029     4.228     0.000     4.228
    hold repair buffers             1095     0.033     0.024    0.000     0.057     0.000     0.057
    other repair buffers           17690     0.442     2.970    0.033     3.445     0.000     3.445

The power figures are estimates, because the SRAM models are typical only. The
clock network drew 12.5 mW against r24's 12.2 mW: 527 clock gates with about 2,400
buffers behind them replace r24's 37 gates, and the macro branches are unchanged.

The release
-----------

``make signoff`` ran once, uninterrupted, in a clean clone at the release commit
``774f55f`` with four layout threads (86 minutes). It built r27 again (routed
and final DEF byte-identical to those of rec27) and ran the whole sign-off run
full7 with the release bars::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stavanger_dict: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks in the same target passed: the power run at full insert load
(160.6 mW), the macro power on both workloads, the macro input hold table (worst
+19.2 ps at FF, ``addr_in[3]`` of key banks 4 and 5), the clock report (308.2 to
360.8 ps at SS, least macro lead 31.5 ps), the SLVT share (6.4%), the floorplan and
scan check, the flow gate and the scan-shift, four-state and three SVF netlist
simulations.

``.ci/run`` on a clean clone of ``774f55f`` passed 11 of 11 steps in 19 minutes
and built the same routed DEF. ``make handoff`` in the release clone passed every
read-back check in 9.5 minutes (abstract, GDS, the chain trace of 23,047 flops and
915 lockup latches, and the timing views of func, shift and capture at SS and FF
inside their windows), with the figures that the integration notes give.
