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

Synthesis at 800 ps gave 84,868 cells and 53,616 um2, 21 um2 more than at
851 ps, and an estimated miss of 35 ps (29 ps at 851 ps, where the layout
then met with +30 ps). The repairs after the clock tree and after global
routing both named the same worst path::

    [INFO LPN-0116] The worst path runs from scan_en to clockgate$_490/SE, with slack -37.238.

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
setup at SS, sign-off (ps) +30.3   +49.1                     +29.3           +29.3
hold at FF, sign-off (ps)  +5.4    +5.6                      +6.0            +6.4
hold cells                 1,095   675     2,097             743     951     744     1,045
other HB cells             1,478   1,422   167               1,682   118     1,682   1,409
standard-cell area (um2)   17,371  17,290  17,508  17,534    17,419  17,533  17,419  17,536
                                                   (global
                                                   route)
placed cells               106,869 106,400 110,152           108,258 110,274 108,259 108,980
========================== ======= ======= ======= ========= ======= ======= ======= =======

Sign-off figures are those of rec27 and full7 (r27), rec30 (r30), g29_slack (r29)
and rec33 (r33). r27 at 800 ps missed by 20.7 ps at sign-off (run record "Run r27
at 0.800 ns"). r30 and r34 are the layouts of release 1.2. r34 has 301 hold
cells more than r33. Where they sit was not analysed. A record run of r34
(rec34) was started and stopped unfinished, to leave the machine to CI, after
eleven checks had passed; r34 has no sign-off figures yet.
