Runs r28 to r34: the 1.25 GHz grade
===================================

The grade builds with ``make GRADE=1250``: the same RTL, flow and outline as
the 1.175 GHz grade, with ``clk`` at 800 ps in synthesis, layout and
sign-off. Each run below was judged at the clock tree and global route stages
of the flow's own log before its routed result was read. Layout figures are
the flow's (its routed extraction, flow mode) unless a line names a sign-off
run. Hold cells are the cells of hold repair (``hold<N>``), as in release 1.1's
table.

r28: the grade on release 1.1's flow (commit ``a9bba5b``)
----------------------------------------------------------

Synthesis at 800 ps gave 84,868 cells and 53,616 um2, 21 um2 more than at 851
ps, and an estimated miss of 35 ps (29 ps at 851 ps, where the layout then met
with +30 ps). The repairs after the clock tree and after global routing both
named the same worst path, from ``scan_en`` to ``clockgate$_490/SE`` at -37.2 ps
("Tools", section "Log excerpts", item "r28 worst path").

``clockgate$_490`` gates TAP registers, so its test enable is a ``tck``
endpoint. In the layout flow ``scan_en`` is left free, and the crossing bound
from ``clk`` to ``tck`` (one mission period, 800 ps) outranks the five-cycle
multicycle that the flow gives ``scan_en``. With the pin's 320 ps budget on
top of the 341 ps reference latency the path cannot meet, and the repair
spent its worst-path effort on it. Sign-off never sees it, because every
sign-off mode holds ``scan_en``. The run then stopped at global route with
one gcell edge one track over on M5 at (109, 198), the mouth of the channel
between the index macros of banks 0 and 2.

r29: five cycles for scan_en into the TAP's clock gates (``7861c03``)
---------------------------------------------------------------------

In the flow mode the constraints now give ``scan_en`` and ``test_mode``
five mission periods to ``tck`` endpoints too (a ``set_max_delay`` from the
two ports to ``tck``, which outranks the clock-to-clock bound). After the
clock tree one end missed by 4.9 ps (``s_axis_tvalid`` to
``u_page.u_input.grp_lane_valid[0]``), global routing had no overflow, and
the routed design met::

    worst slack max 20.98
    worst slack min 6.57

Sign-off's timing on r29 (``signoff run signoff/stavanger_dict_1250.toml
--only slack,electrical,clocks``, run ``g29_slack``) gave +29.3 ps of setup
at SS in func, capture, bist and tap (``u_page.u_input.grp_lane_valid[0]``)
and +6.0 ps of hold at FF. No grade-only setting was needed: the same flow
closes both grades, and the stream input registers that missed on r27 at
800 ps are placed and repaired for the grade's own period.

r30: the 1.175 GHz grade with the same constraint fix (``7861c03``)
-------------------------------------------------------------------

The fix changes the flow mode of both grades, so the 1.175 GHz layout moved.
At 851 ps the path had about +14 ps, but it still drew the repair: r30
routes with +43.6 ps of setup against r27's +29.4 ps on the flow's
extraction, with fewer cells and fewer hold cells.

r31 and r32: hold cells barred from setup and design repair (rejected)
----------------------------------------------------------------------

Setup and design repair use HB1xp67 as a small buffer (about 1,400 cells in
r30 and 1,700 in r29, named ``rebuffer``, ``input``, ``output`` and
``load_slew``). To keep the kit's hold cells for hold repair alone, both
grades were built with HB1xp67 to HB4xp67 in the barred list, freed only
around the hold repair after the clock tree and after global routing (the
global route step's single repair call split into a setup call and a hold
call), and barred in the repair on the routed design. The hold repair then
had to do the padding that the small HB buffers had done on the way, and
setup fell in both grades. The change was taken out again.

r33: the routed hold margin derived again for the grade (``b5ccd4d``)
---------------------------------------------------------------------

The margin measurement of the specification ("Timing repair margins") was
repeated on r29 with ``scripts/repair_margin.tcl`` and ``.py``: the layout
tool's hold slack at FF in func at each stage against that of r29's sign-off
run rec29, endpoint by endpoint, as on r24. The sessions were read the way
r24's were, and rerunning the script on r24's stored sessions gave r25's
figures exactly.

========================================== ====== ======= ======== ======== ========
stage, ends under 40 ps                    ends   min     median   p95      max
========================================== ====== ======= ======== ======== ========
after the tree (placement)                 22,314 -28.1   +0.3     +4.0     +48.0
after global routing                       22,314 -24.2   +0.6     +3.9     +15.7
routed, extraction with sign-off's rules   22,276 -11.3   +0.7     +1.7     +6.6
========================================== ====== ======= ======== ======== ========

The routed extraction read two stream input ends (``skid_data[88]`` and
``skid_data[150]``) 6.6 and 6.2 ps above sign-off, because it gives the long
port-side nets about 10% more capacitance. Both have at least 19 ps at
sign-off, and among the 56 ends under 10 ps the largest difference is 1.3 ps.
By the specification's rule, the largest difference rounded up, the grade's
routed margin is 7 ps. Setup on the routed extraction was pessimistic at
every one of the 44 ends under 60 ps (by 2.2 ps at least), so the setup
margin stays 0.

r33 is r29 with ``ROUTED_HOLD_MARGIN = 7`` for the grade. It is the same
layout up to the routed repair, which inserted 8 hold buffers instead of 7
and left hold at 7.13 ps and setup at 20.98 ps on its extraction.

r33 passed the whole sign-off run with ``--record`` (rec33 at ``b5ccd4d``),
and so did r30 (rec30 at ``c6565ad``)::

    SIGNOFF PASS stavanger_dict_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.02933 hold_slack_ns=0.006435 ...
    SIGNOFF PASS stavanger_dict: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.049128 hold_slack_ns=0.005625 ...

r34: the pins of the 1.175 GHz grade (``756b115``)
--------------------------------------------------

The drop-in read-back (``scripts/handoff_compare_abstracts.py``) of r33's
abstract against r30's failed on the pins::

    pins FAIL: 579 differences (629 pins, 629 in the reference (627 signal, 2 supply), ...)
      pin m_axis_tdata[0]: new M4 RECT 321.432 115.68 321.516 115.704, reference M4 RECT 321.432 97.728 321.516 97.752

The flow places the pins twice, in the floorplan by region and again after
the first global placement by the cells they connect to. The grade's netlist
differs from the 1.175 GHz grade's, so 579 of its 627 signal pins landed
elsewhere, though outline and straps matched. The grade now places every
signal pin from ``flow/pins.tcl``, which ``make pin-placement`` writes from
the 1.175 GHz grade's placed design, and the later pin placement leaves
pins placed so where they are (``Number of I/O 0``). ``make
pin-placement-check`` fails when the committed file no longer holds the
1.175 GHz grade's pins. r30 itself does not change.

The first CI run with the pin check (``9dc03a9``) failed that step: the
check's ``PIN_FILE`` override reached the layout run through make, so the pin
list was written elsewhere and the step found no file. The script now writes
to its own variable and the old list is removed first (``79cf859``).

The flow gate on r34's routed design (its extraction, flow mode)::

    GATE setup_slack_ps 24.2 slow
    GATE hold_slack_ps 3.4 fast
    flow gate at 5_route: 0 failures

r34's abstract matches r30's::

    PASS abstracts match: outline, 629 pins and the M8 and M9 straps of VDD, VSS

With the pins of the 1.175 GHz grade the stream pins sit where that grade's
placement put them, and r34 came out with +14.9 ps after the clock tree,
+2.6 ps after global routing and +24.3 ps of setup and +7.1 ps of hold on the
routed extraction.

Where r34's hold cells sit
~~~~~~~~~~~~~~~~~~~~~~~~~~

r34 has 1,045 hold cells, 301 more than r33. ``scripts/hold_classes.tcl``
(run record of r24, section "Hold buffers by class") classed both layouts'
hold cells at FF and at SS in mode func, each corner in a session of its own,
on the flow's routed database and the extraction of the layout's record run
(rec33, rec34)::

    CLK_PERIOD_PS=800 HOLD_RUN=build/g1250/signoff/rec34 HOLD_CORNER=SS \
      HOLD_LAYOUT=build/g1250/flow/results/asap7/stavanger_dict/base/6_final.odb \
      HOLD_TABLE=chains_SS.tsv $(PNR_SCRIPT) scripts/hold_classes.tcl

The layout tool's shell (``PNR_SCRIPT``, ``tools/tools.mk``) did not read the
sign-off run's own database, which has an older database schema, so
``HOLD_LAYOUT`` names the flow's database of the same layout. The script now
also gives, for each class, the worst setup slack at the chains' endpoints.

=========================================== ===== ===== ================ ================ =========
class                                       r33   r34   r34 at FF, mean  r34 at SS, mean  r34 worst
                                                        / max (ps)       / max (ps)       setup at
                                                                                          SS (ps)
=========================================== ===== ===== ================ ================ =========
stream input ports                          402   253   27.2 / 63.3      59.4 / 140.6     +82.8
register to register: macro read data       112   368
register to register: probe compare,        14    275
arbiter and allocate
register to register: other                 63    1
register to register, all                   189   644   19.9 / 38.9      40.5 / 84.4      +162.2
scan paths (SI)                             147   142   27.2 / 59.7      59.8 / 132.6     +508.6
lockup latches                              2     1     18.3             40.5             +198.6
test input ports                            4     5     39.9 / 45.0      83.9 / 98.2      +143.9
total                                       744   1,045
=========================================== ===== ===== ================ ================ =========

The macro read data rows are registers that take a macro's read data straight
from its pins: the probe banks' index macros (16 to 132 cells), key macros (48
to 115), the heap macros (43 to 110) and the page index macros (5 to 11). The
probe rows are one-stage register paths, ``cmp_key`` to ``merge_key`` (109),
the arbiter's ``value_q`` into the compare stage (80), ``cmp_index`` (61) and
``cmp_value`` (16). Stream inputs lost 149 hold cells, so the rise is in the
probe and its macros, with the stream pins where the 1.175 GHz grade has
them. ``scripts/clock_groups.tcl`` gave the clock arrival at FF of these
groups (flow's database, record run's FF extraction, mode func):

============================== ====== ================= =================
group                          pins   r33 mean (ps)     r34 mean (ps)
============================== ====== ================= =================
probe index macros             8      126.4             129.2
probe index read data regs     512    178.5             186.6
probe key macros               8      130.7             140.9
probe key read data regs       2,048  181.9             190.5
heap macros                    4      109.2             116.3
heap read data regs            512    173.7             187.5
compare ``cmp_key`` regs       512    184.9             195.1
allocate ``merge_key`` regs    512    181.8             194.5
============================== ====== ================= =================

The tree of r34 clocks the index and heap read data registers 5 to 7 ps
later against their macros than r33's (mean 52.1 to 57.4 ps and 64.5 to
71.2 ps), and the key macros spread wider (119.1 to 155.3 ps in r33, 130.6
to 171.0 ps in r34). A read data register clocked later against its macro
needs more of the macro's clock to output to cover its hold at FF, and the
repair pads where that falls short (a reading of these figures; no run
isolated it). The ``cmp_key`` to ``merge_key`` paths have no logic, so
the few picoseconds by which the tree moved each pair decide whether they
need a cell. Neither is a setting of the grade: both trees come from the same
flow, and the placement differs because the pins do. The cells cost area
(r34 has 117 um2 more standard-cell area than r33) and a little power; they
sit on no path that is short of setup.

Every hold cell on a stream input path counts against that path's 435 ps.
The stream input endpoints behind hold cells keep at least +82.8 ps of setup
at SS, and the worst stream input paths of r34 carry none
(``scripts/setup_classes.tcl`` on rec34 in func at SS, run in OpenROAD as for
the baseline, since the layout tool's shell reads neither the sign-off
database nor its path divider command): ``s_axis_tvalid`` to
``u_page.u_input.grp_lane_valid[1]`` meets with +46.4 ps, of which 358.1 ps
is the port's budget and driver, 209.6 ps SLVT cells, 69.8 ps repair
buffers, 16.2 ps wire and no hold cell. The same script's worst path in func
is ``u_page.u_encoder.found_end[2]`` to ``u_runs.entry[2][16]`` at +32.4 ps.

Record run of r34
~~~~~~~~~~~~~~~~~

rec34 (``signoff run signoff/stavanger_dict_1250.toml -j 8 --record``, commit
``519d531``, alone on the machine, 65 minutes) wrote the grade's rows of
``runs/signoff.csv``::

    figures: ... cell_area_um2=17536 ... power_mw=190.37 period_ns=0.8 setup_slack_ns=0.032394 hold_slack_ns=0.003386 ...
    SIGNOFF PASS stavanger_dict_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +32.4 ps in func, capture, bist and tap
(``u_page.u_encoder.found_end[2]`` to ``u_runs.entry[2][16]``), hold at FF
+3.4 ps (``m_axis_tready`` to ``u_page.u_output.skid_valid``), static IR drop
1.34% on VDD and 1.64% on VSS, and 190.4 mW in parallel BIST.

Release runs full8 and full8g
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one clean clone at ``a324fe6``, one after the other: ``make signoff``,
``make GRADE=1250 signoff``, ``make handoff``, ``make GRADE=1250 handoff``.
Both flows rebuilt their layouts' routed DEFs byte for byte (r30, r34). From
the logs::

    SIGNOFF PASS stavanger_dict: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stavanger_dict_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    func SS: 24002 registers from 310.9 to 375.6 ps (skew 64.7 ps), macro clock pins up to 283.600372 ps
    func FF: least macro lead 22.1 ps, 0 macros lag, 0 hold buffers and 3877 other buffers in the macro input cones
    cells 108357: SLVT 8412, LVT 7484, RVT 92461; SLVT share 7.8% (limit 35%)
    flow gate at 5_route: 0 failures
    PASS abstracts match: outline, 629 pins and the M8 and M9 straps of VDD, VSS

The last four lines are the grade's. Full insert load gave 159.9 mW (r30) and
169.7 mW (r34). The release notes, section "Release 1.2", give every figure.

Figures
-------

========================== ======= ======= ======= ========= ======= ======= ======= =======
figure                     r27     r30     r31     r28       r29     r32     r33     r34
========================== ======= ======= ======= ========= ======= ======= ======= =======
grade (GHz)                1.175   1.175   1.175   1.25      1.25    1.25    1.25    1.25
worst setup after the tree +10.9   +17.3   +15.9   -37.2     -4.9    -7.9    -4.9    +14.9
(ps, flow)                                         (scan_en)
worst setup after global   +24.9   +45.3   +20.8   -19.8     +15.9   -2.8    +15.9   +2.6
route (ps, flow)                                   (scan_en)
worst setup, routed (ps)   +29.4   +43.6   +7.3    not       +21.0   +10.7   +21.0   +24.3
                                                   routed
worst hold, routed (ps)    +6.6    +6.1    +6.1              +6.6    +6.3    +7.1    +7.1
setup at SS, sign-off (ps) +30.3   +49.1                     +29.3           +29.3   +32.4
hold at FF, sign-off (ps)  +5.4    +5.6                      +6.0            +6.4    +3.4
hold cells                 1,095   675     2,097             743     951     744     1,045
other HB cells             1,478   1,422   167               1,682   118     1,682   1,409
standard-cell area (um2)   17,371  17,290  17,508  17,534    17,419  17,533  17,419  17,536
                                                   (global
                                                   route)
placed cells               106,869 106,400 110,152           108,258 110,274 108,259 108,980
========================== ======= ======= ======= ========= ======= ======= ======= =======

Sign-off figures are those of rec27 and full7 (r27), rec30 (r30), g29_slack (r29),
rec33 (r33) and rec34 (r34); the release runs full8 (r30) and full8g (r34)
gave the same figures. r27 at 800 ps missed by 20.7 ps at sign-off (run record "Run r27
at 0.800 ns"). r30 and r34 are the layouts of release 1.2. r34 has 301 hold
cells more than r33 (section "Where r34's hold cells sit"). A first record run of r34 was
stopped unfinished, to leave the machine to CI, after eleven checks had
passed; the second (rec34) passed.
