Runs r35 to r38: both grades on the RTL of 9d53528
==================================================

Commit ``9d53528`` changes one line of ``mbist_controller``: an abort in the
idle cycles before a background change now reports the next background. The
netlist of both grades moves with it, so both were laid out again from
synthesis with the released flow, the 1.175 GHz grade as r35 and the 1.25 GHz
grade as r36. Layout figures are the flow gate's (routed extraction, flow
mode) unless a line names a sign-off run. Hold cells are the cells of hold
repair (``hold<N>``).

Synthesis
---------

==================== ================= ================= =================
grade                cells             area (um2)        release 1.2 cells
==================== ================= ================= =================
1.175 GHz            84,699            53,586            84,524
1.25 GHz             84,826            53,610            84,842
==================== ================= ================= =================

r35 and r36: the released flow
------------------------------

r35 routed with +26.4 ps of setup at SS and +5.1 ps of hold at FF on the flow
gate. r36 stopped in global routing, in the flow's own route check::

    Global route: 4 congested gcell edges (congestion_post_recover_power.rpt)
    Global route again: 4 congested gcell edges

The global router warned in between that this route had stored no congestion
markers, and that the 7 markers in the report came from an earlier route
("Tools", section "Log excerpts", item "r36 route check").

The fresh route that the check runs after the repairs had no overflow, but
it wrote the markers of the last incremental route into its report, and the
check counted those. The check now removes the old markers and the old report
before that route, and reads a missing report as no overflow only when no
marker was stored. r36 then routed with the same four edges cleared::

    Global route again: 0 congested gcell edges

and missed setup on the flow gate by 1.0 ps. Sign-off's timing of r36
(``signoff run signoff/stavanger_dict_1250.toml --only slack``, stopped once
the func reports were written) read the same end at -0.4 ps at SS::

    Startpoint: s_axis_tuser[0] (input port clocked by clk)
    Endpoint: u_page.u_input.gen_halves.second_part[34]$_DFF_P_
       0.3395 ^ u_probe.gen_bank[3].u_bank.u_key.rdata[244]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.3400    0.6795 v input external delay
       0.0528    0.9875 v hold32394/Y (HB2xp67_ASAP7_75t_R)
       0.0551    1.0426 v hold33038/Y (HB2xp67_ASAP7_75t_R)
       1.0895 ^ u_page.u_input.gen_halves.second_part[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -0.0004   slack (VIOLATED)

The port budget counts from the reference register that sign-off picks at the
registers' mean arrival (339.5 ps), and this input register is clocked at 289.5
ps, behind two hold cells that the short paths from ``s_axis_tdata[162]`` into
the same gate need (+33.7 ps of hold at FF with them). The repair on the routed
design had read the end at +5.0 ps (its first round kept setup at +5.008 ps and
hold at +7.475 ps, with two pins at or over their limits; "Tools", section "Log
excerpts", item "r36 routed repair"), because it timed the ports against the
reference register that the clock tree step had chosen
(``u_page.u_output.m_axis_tkeep[10]``), whose arrival moved with repair and
routing. With a margin of 0 it then stopped.

The fix (``0c2abf2``, ``e888e5b``): the routed repair reads the port budgets
again against the routed tree, as the flow gate and sign-off do, and aims at
each grade's setup target (``ROUTED_SETUP_MARGIN``, +20 ps at 1.175 GHz and
+10 ps at 1.25 GHz). The stages before it are unchanged.

r37 and r38: the release layouts
--------------------------------

r37 (1.175 GHz) and r38 (1.25 GHz) are r35 and r36 with the new routed repair.
On r38 it read the same end at -8.3 ps (-12.3 ps in all, hold +4.2 ps) and
closed it in two rounds, to +10.1 and then +11.5 ps of setup with +7.5 ps of
hold, two pins at or over their limits throughout. On r37 it found no setup end
under its margin (+39.3 ps) and repaired hold only, from +0.1 to +6.1 ps, with
no pin at or over a limit ("Tools", section "Log excerpts", item "r37 and r38
routed repair").

============================ ========== ========== ========== ==========
flow gate                    r35        r37        r36        r38
============================ ========== ========== ========== ==========
setup at SS                  +26.4 ps   +34.8 ps   -1.0 ps    +19.1 ps
hold at FF                   +5.1 ps    +6.0 ps    +7.5 ps    +7.5 ps
============================ ========== ========== ========== ==========

Record runs
-----------

rec37 on r37 and rec38 on r38 (commit ``e888e5b`` with the same layouts;
``signoff run ... --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions``, the
two side by side at ``-j 6``, about 95 minutes, most of it in the exception
audits) passed all nine checks each and wrote the 18 figures of each grade to
``runs/signoff.csv`` (commit ``3a9d8df``)::

    figures: ... synth_cells=84673 ... cell_area_um2=17415 wire_length_um=1.9057e+06 power_mw=181.75 period_ns=0.851 setup_slack_ns=0.043004 hold_slack_ns=0.005226 ...
    figures: ... synth_cells=84800 ... cell_area_um2=17404 wire_length_um=1.9113e+06 power_mw=191.67 period_ns=0.8 setup_slack_ns=0.02161 hold_slack_ns=0.006095 ...

The other checks ran in the release runs only (below). The clock report on the
flow's final layouts (``make clock-report``) gave::

    func SS: 24003 registers from 312.6 to 370.0 ps (skew 57.4 ps), macro clock pins up to 277.858276 ps
    func FF: least macro lead 22.5 ps, 0 macros lag, 0 hold buffers and 4135 other buffers in the macro input cones
    func SS: 23985 registers from 306.1 to 367.6 ps (skew 61.5 ps), macro clock pins up to 262.783356 ps
    func FF: least macro lead 25.0 ps, 0 macros lag, 0 hold buffers and 4176 other buffers in the macro input cones

(r37 above, r38 below). Both trees come from unchanged settings, and
insertion is 14.3 ps higher than r30's in the 1.175 GHz grade.

Hold cells
----------

r37 has 1,669 hold cells, against 675 in r30, and r38 has 1,467, against 1,045
in r34. The flow inserted them in the same stages as before (r37: 873 after
the tree, 786 after global routing, 6 on the routed design).
``scripts/hold_classes.tcl`` on the record runs::

    hold classes FF: 1669 hold buffers in 1614 chains                         (r37, rec37)
    register to register (D)                            1088   1082       0      17.8      36.2      0    0     455.1
    stream input ports                                   424    389       0      30.8      64.8      0    0     234.1
    scan paths (SI)                                      154    140       0      23.2      49.0      0    0     702.4

    hold classes SS: 1467 hold buffers in 1258 chains                         (r38, rec38)
    register to register (D)                             626    612       0      40.3      85.0      0    0     164.4
    stream input ports                                   653    484       0      87.6     227.6      0    0      24.9
    scan paths (SI)                                      184    158       0      52.6     117.9      0    0     521.3

In r37 the rise is in register-to-register paths (1,088 cells). r30's classes
were not measured, so where the 994 added cells sit against r30 is not known,
and no run tried to win them back. r37 keeps release 1.1's limit of 1,770 hold
cells, with 101 to spare, and its power and area targets (below). In r38 the
stream input endpoints behind hold cells keep at least +24.9 ps of setup at SS
(r34: +82.8 ps), so every hold cell on those paths fits in the 435 ps port
budget.

Release run
-----------

In one clean clone at ``3a9d8df`` (``make signoff``, with ``make GRADE=1250
final`` beside it, then ``make GRADE=1250 signoff`` once full9 had reported,
and ``make handoff`` after ``make signoff``)::

    SIGNOFF PASS stavanger_dict: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    ok   power_stavanger_dict_bist_mw: 181.75 mW, at most 185.9 mW
    ok   power_stavanger_dict_insert_logic_mw: 35.81 mW, at most 40.6 mW
    cells 107325: SLVT 9864, LVT 5474, RVT 91987; SLVT share 9.2% (limit 35%)
    ok   16 chains of 1440 to 1441 flops, 956 lockup latches
    flow gate at 5_route: 0 failures

Both flows rebuilt the routed DEFs of r37 and r38 byte for byte (SHA-256
``a3690849...`` and ``35919c31...``). full9's IR drop is 1.43% on VDD and
1.53% on VSS, and the standard cells leak 1,175 uW at SS
(``scripts/leakage_ss.tcl`` on full9).

``make handoff`` failed one read-back of the timing views::

    s_axis_tvalid  func    ff     hold        38.6      147.7   -109.1 FAIL
    FAIL timing view func ff: 1 faults, slacks against -44.0 to +14.0 ps of sign-off

The check takes each port's sign-off figure from the worst path of every
endpoint in the run's table, and compares the view's worst path from the port
with the worst of those that start there. The hold path from
``s_axis_tvalid`` to ``u_page.u_input.beat_last`` is not in the table,
because that endpoint's worst hold path starts at ``skid_last`` (25.0 ps). A
flat timing of r37 in func at FF, with full9's parasitics, gives::

    u_page.u_input.beat_last$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  250.47  286.98   36.51 (MET)

so the view is within 2.1 ps of the design, and the check's reference
(147.7 ps, into ``u_beat_gate``) is not the port's worst path. The same check
passed on r30 and r34 (largest difference 26.7 ps); whether their reference was
each port's own worst path was not looked at.

``make GRADE=1250 signoff`` (full9g) did not end: the session ended while it
ran, after its drc and mutants groups had passed. Its hand-off did not run.

The read-back's reference
-------------------------

Since ``0dce869`` the read-back takes each port's own worst path from a flat
timing of the final layout (``scripts/handoff_port_slacks.tcl``: the final DEF,
the sign-off run's parasitics, the mode's whole constraints, one OpenROAD
session a mode and corner), and anchors it to the sign-off table within 3 ps
wherever the table holds the same path. Run on r37's hand-off in the release
clone of ``3a9d8df`` (the six flat timings took 7 minutes with six jobs), all
six views passed. The flat slacks equal the table's within 0.1 ps at every
anchor, and ``s_axis_tvalid`` hold at FF reads::

    s_axis_tvalid  func    ff     hold        36.5      147.7   -111.1 ok (paths from the port, at u_page.u_input.u_beat_gate.u_icg/ENA)
    s_axis_tvalid  func    ff     hold        36.5       25.0     11.5 ok (worst path of u_page.u_input.beat_last$_DFF_P_/D)
    s_axis_tvalid  func    ff     hold        38.6       36.5      2.1 ok
    PASS timing view func ff: 8 port slacks within -44.0 to +14.0 ps of the flat timing, which agrees with sign-off's table within 3.0 ps

With that reference set back to 147.7 ps and 10 ps added to the flat setup
slack of ``m_axis_tvalid``, the check failed on both::

    m_axis_tvalid  func    ff     setup      281.4      271.4     10.0 FAIL (port endpoint)
    s_axis_tvalid  func    ff     hold        38.6      147.7   -109.1 FAIL
    FAIL timing view func ff: 2 faults, view slacks against -44.0 to +14.0 ps of the flat timing, flat timing within 3.0 ps of sign-off's table

CI on a clean clone of ``53c31b3`` then failed its pin check::

    diff flow/pins.tcl build/pins.current.tcl
    3,350c3,350
    < place_pin -pin_name m_axis_tdata[0] -layer M4 -location {321.474 97.74}

The 1.175 GHz grade placed its own pins, and with the new netlist the placer
moved them (the diff spans 348 of the 627 pin lines), while r38 took release 1.2's pins from
``flow/pins.tcl``. r37 therefore does not drop into release 1.2's slot, and
its abstract differs from r38's. Both grades now place every signal pin from
``flow/pins.tcl`` (the derivative keeps its own), so the 1.175 GHz grade must
be laid out, recorded and signed off again; r37 and full9 stand only as a
record of the RTL change on a layout.

r39, the 1.175 GHz grade with release 1.2's pins, ran through routing and the
flow gate only (work tree at ``7fbc236``)::

    GATE setup_slack_ps 32.8 slow
    GATE hold_slack_ps 6.1 fast
    flow gate at 5_route: 0 failures
    pin placement: flow/pins.tcl holds the pins of this layout

It has 817 hold cells, against r37's 1,669. The flow at ``0dce869`` rebuilt
its routed DEF byte for byte (SHA-256 ``58dee021...``).

Record run rec39 (``signoff run signoff/stavanger_dict.toml -j 8 --record
--only placement,routing,power,slack``, 50 minutes) renewed the figures that the
layout moves; bench, synthesis, exception and endpoint figures come from the same
netlist as r37's and stay as rec37 wrote them::

    PASS  placement    4 of 4 items passed, 98 s
    PASS  slack        120 of 120 items passed, 2270 s
    PASS  power        4 of 4 items passed, 2280 s
    PASS  routing      6 of 6 items passed, 2978 s
    figures: die_area_um2=91497 core_area_um2=90193 cell_area_um2=17488 wire_length_um=1.9116e+06 power_mw=183.03 period_ns=0.851 setup_slack_ns=0.038292 hold_slack_ns=0.005112

``scripts/hold_classes.tcl`` on rec39 at FF::

    hold classes FF: 817 hold buffers in 750 chains
    class                                            buffers chains untimed   mean_ps    max_ps  mixed  cut  setup_ps
    lockup latches                                         1      1       0      21.3      21.3      0    0     322.3
    register to register (D)                             282    274       0      18.2      43.0      0    0     434.5
    scan paths (SI)                                      150    124       0      23.9      49.0      0    0     696.5
    stream input ports                                   382    349       0      28.1      64.5      0    0     210.1
    test input ports                                       2      2       0      47.4      49.3      0    0     337.3

Against r37, the register-to-register class fell from 1,088 to 282 cells; the
stream input and scan classes are about the same (382 and 150 against 424 and
154). Why the pins of ``flow/pins.tcl`` leave so many fewer hold cells between
registers was not studied.

Release run full10 and full10g
------------------------------

One clean clone, cloned at ``0dce869`` (both grades' flows ran there and rebuilt
r39's and r38's routed DEFs byte for byte, ``58dee021...`` and ``35919c31...``),
fast-forwarded to ``3164d51`` (``runs/signoff.csv`` and ``tools/README.rst``
only; ``make -q`` found every layout file current). ``make signoff`` ran first,
``make GRADE=1250 signoff`` from the moment full10 reported, each hand-off once
its grade's run had reported.

=========================== ========= =========================================================
step                        minutes   result
=========================== ========= =========================================================
make signoff (full10)       135       SIGNOFF PASS, 29 passed, record 20 of 20; project checks passed
make handoff                23        every read-back passed; LEF ``2b58c52c...`` (release 1.2's)
make GRADE=1250 signoff     119       SIGNOFF FAIL, 28 passed, failed: electrical (slew at SS)
make GRADE=1250 handoff     24        every read-back passed; LEF equal to the 1.175 GHz grade's
=========================== ========= =========================================================

full10g's miss::

    FAIL  electrical   26 of 31 items passed, 2429 s
            fail slew/func/SS: 1 pins over; worst wire32607/Y 0.354 ns (at most 0.32)

(the same in shift, capture, bist and tap). A flat timing of r38 in func at SS
with full10g's parasitics::

    Driver pins
     wire32607/Y output (BUFx3_ASAP7_75t_R) (134, 183)
    Load pins
     u_probe.gen_bank[5].u_bank.u_key.u_macro/wd_in[233] input (fakeram7_256x256) 5.00 (59, 12)
     Wire capacitance: 58.95

The buffer sits about 75 um right of and 180 um above the macro's pin, and the
path through it keeps +145.3 ps of setup. The flow's routed repair had warned that two pins were past their library's
limit of slew or load, both already when the repair began, the worst by 14%
(``wire32607/Y``).

The flow gate checked slack, constraint gaps, macros, supply pins, unrouted nets
and router DRC, but no slew, and the record run rec38 ran no electrical check,
so the miss was first seen in full10g. Since ``33392ff`` the gate also counts
pins past their slew and capacitance limits on its own extraction. On the
release clone's layouts::

    GATE slew_violations 2                    (r38)
    FAIL flow_slew: slew_violations 2
    flow gate at 5_route: 1 failures

    GATE slew_violations 0                    (r39)
    GATE capacitance_violations 0
    flow gate at 5_route: 0 failures

r39's flow logs hold no such warning. The section "r40: the slew ECO stage"
below mends the miss.

A first ECO for r38, ``flow/eco/r38_slew.tcl``, ran once on r38's
``6_1_fill.odb`` in the release clone (3164d51 with the script copied in). With
the flow gate's extraction it found the two pins of the gate, upsized both
repeaters in place and routed the touched nets again::

    before: slew violations 2
    wire32607/Y                           320.00  363.15  -43.15 (VIOLATED)
    rebuffer27531/Y                       320.00  332.54  -12.54 (VIOLATED)
    wire32607 BUFx3_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R
    rebuffer27531 BUFx3_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R
    after: slew violations 0

and the router reported no violation.

The placer moved neighbours, so eleven more nets were routed again. The
script's own worst-slack lines (+70.1 ps setup, +7.5 ps hold) do not match the
gate's reading of the unchanged layout (+19.1 ps setup at SS) and were not
looked into; the stage that replaced it reads +19.1 ps at SS on the same
layout, as the gate does. Its database never became a final layout.

r40: the slew ECO stage
-----------------------

The ECO became a stage of the flow (``c197d83``, ``ab925ba``):
``flow/eco_slew.tcl`` runs in the recipe of ``5_route.odb`` after the router.
It reads the router's database (``5_3_fillcell.odb``), times it on the flow
gate's extraction, and upsizes the driver of each pin over its slew limit within
the driver's family and threshold voltage, one size at a time, until the pin is
``ECO_SLEW_MARGIN`` (10%) under the limit. It legalizes with every other cell
locked, routes the touched nets again, puts the fill back, and fails on router
violations, unrouted nets or any pin still over a limit. With no pin over a
limit it writes nothing. The flow gate also counts the violations of the
stage's own routing.

r40 is r38's flow with this stage: the same netlist, and the router's database
byte for byte the same as r38's. The stage on it::

    ECO slew_violations_before 2
    ECO wire32607/Y BUFx3_ASAP7_75t_R slew 363.1 ps, limit 320.0 ps, target 288.0 ps
    ECO   wire32607 -> BUFx4_ASAP7_75t_R: slew 275.6 ps
    ECO rebuffer27531/Y BUFx3_ASAP7_75t_R slew 332.5 ps, limit 320.0 ps, target 288.0 ps
    ECO   rebuffer27531 -> BUFx4_ASAP7_75t_R: slew 251.5 ps
    ECO rerouting net26133
    ECO rerouting net29881
    ECO rerouting _057487_
    ECO rerouting net26837
    ECO slew_violations_after 0
    ECO setup_slack_ps 19.1 slow
    ECO hold_slack_ps 7.5 fast

The two upsized cells were the only movable ones in legalization (1.4 um of
displacement in all), the router reported no violation on the four nets and the
antenna check none. The flow gate on r40 passed with 0 failures (+19.1 ps of
setup at SS, +7.5 ps of hold at FF, 0 slew and 0 capacitance violations).
r40's routed DEF has SHA-256 ``7bf4d1bf...`` and its final DEF ``6fe907dd...``;
the stage took about two minutes.

On r39 the stage finds no pin over a limit and writes nothing, so the 1.175 GHz
grade keeps r39: CI's flow on clean clones of ``b2d7689`` and ``8e87ea5`` rebuilt r39's routed
DEF byte for byte (``58dee021...``).

Seen failing: with ``ECO_SLEW_MARGIN=-20`` on r38 the stage upsized nothing,
routed the two cells' nets again, read one pin over the limit and stopped with
an error, writing no database. One violation written into the stage's router
report made the flow gate fail with ``flow_router_drc``; the real report gives 0
failures.

Release run full11g
-------------------

One clean clone of ``b2d7689`` ran ``make GRADE=1250 signoff`` from synthesis
(run full11g), then ``make GRADE=1250 handoff`` with the 1.175 GHz grade's
hand-off abstract of the release clone of ``3164d51`` as the slot reference
(``DROP_IN_REFERENCE``). The flow rebuilt r40's routed and final DEFs byte for
byte (the same checksums as above).

full11g::

    PASS  electrical   31 of 31 items passed, 3496 s
    PASS  slack        120 of 120 items passed, 3518 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=17404 wire_length_um=1.9113e+06 power_mw=191.67 period_ns=0.8 setup_slack_ns=0.021232 hold_slack_ns=0.006095 ...
    SIGNOFF PASS stavanger_dict_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slew at SS is now 293.9 ps at ``rebuffer18400/Y`` (limit 320 ps), a
pin that was under the limit before the stage and that it did not touch. Every
project check of ``make GRADE=1250 signoff`` passed: macro power on both
workloads (168.96 mW at full insert, 37.6 mW of it logic), worst macro input
hold +31.5 ps, clock report (insertion 306.1 to 367.6 ps at SS, least macro lead
24.8 ps at FF, no hold cell in a macro input cone), SLVT share 8.4%, floorplan
and scan check (utilization 64.3%, 938 lockup latches), flow gate, and the
scan-shift, four-state and BIST SVF netlist simulations.

``make GRADE=1250 signoff`` took 178 minutes, with CI on a clean clone running
beside it for 32 of them (119 minutes for full10g's, alone).

``make GRADE=1250 handoff``, 31 minutes::

    PASS abstract: size, 629 pins, the M8 and M9 mesh and obstructions agree with the final DEF
    PASS slots: every VDD and VSS segment (114 and 114) lies under a pad of its own rail in 8 slots at a 350 um pitch
    PASS gds: extent and 629 pin labels agree with the final DEF
    PASS timing view func ss: 8 port slacks within -71.0 to +24.0 ps of the flat timing, which agrees with sign-off's table within 3.0 ps
    PASS timing view func ff: 8 port slacks within -44.0 to +14.0 ps of the flat timing, which agrees with sign-off's table within 3.0 ps
    PASS timing view shift ss: 4 port slacks within -71.0 to +24.0 ps of the flat timing, which agrees with sign-off's table within 3.0 ps
    PASS timing view shift ff: 4 port slacks within -44.0 to +14.0 ps of the flat timing, which agrees with sign-off's table within 3.0 ps
    PASS timing view capture ss: 4 port slacks within -71.0 to +24.0 ps of the flat timing, which agrees with sign-off's table within 3.0 ps
    PASS timing view capture ff: 4 port slacks within -44.0 to +14.0 ps of the flat timing, which agrees with sign-off's table within 3.0 ps
    PASS abstracts match: outline, 629 pins and the M8 and M9 straps of VDD, VSS

The LEF has release 1.2's checksum (``2b58c52c...``) and the scan chain file
r38's, since the stage moved no flop. The release notes, section "Release
1.2.1", list every file's checksum.

Record run rec40 (``signoff run signoff/stavanger_dict_1250.toml -j 4 --record
--only slack``, 41 minutes, on r40 in the working build, whose final DEF has the
release clone's checksum) renewed the slack rows of ``runs/signoff.csv`` after
full11g::

    PASS  slack        120 of 120 items passed, 2441 s
    figures: period_ns=0.8 setup_slack_ns=0.021232 hold_slack_ns=0.006095

Area, wire length and power stay as rec38 and full10g wrote them; full11g
printed them the same at its precision (17,404 um2, 1.9113e6 um, 191.67 mW).
