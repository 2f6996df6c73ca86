Releases
========

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 in both grades with one RTL change, a fix of the
repair on the routed design, a slew ECO stage on the routed database, the lock's
new testbench, and a hand-off read-back that takes each port's own worst path.
Both grades were laid out again from synthesis, on release 1.2's pins: r39
(1.175 GHz) and r40 (1.25 GHz). Each grade's release run was a clean clone of
its own:

* 1.175 GHz: cloned at ``0dce869``, where the flow ran (``make final``), then
  fast-forwarded to the release commit ``3164d51``, which changes only
  ``runs/signoff.csv`` (r39's figures) and ``tools/README.rst``; ``make -q``
  found the layout current after the fast-forward. ``make signoff`` (run full10)
  ran there, then ``make handoff``.
* 1.25 GHz: cloned at ``b2d7689``, where ``make GRADE=1250 signoff`` (run
  full11g) ran from synthesis, then ``make GRADE=1250 handoff``. The same grade's
  run full10g, on r38 in the first clone, had failed on one pin over the slew
  limit; r40 is r38's flow with the slew ECO stage.

Every figure below comes from those runs. The run record "Runs r35 to r38: both
grades on the RTL of 9d53528" gives the runs behind each item. Both grades are
signed off.

What changed, and what shows it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* RTL (``9d53528``). An abort in the idle cycles before a background change
  reported the old background with the new element and address, a whole
  background back. ``mbist_controller`` now records the next background there.
  The lock's testbench aborts a run in the idle cycles before backgrounds 1 and
  3; on the RTL of ``bd9f099`` it failed at 0.851 and 0.800 ns, and it passes
  on ``9d53528`` (``+test=bist``, and the bench of full10 and full10g).
  ``FIGURE bist_cycles`` moved by one cycle, because the held ``tck`` shifts the
  phase of the later full run.
* Constraints. The reset comment says what ``reset_sync`` does (both assertion
  and release pass its two registers). No constraint changed.
* Routed repair (``0c2abf2``, ``e888e5b``). The repair on the routed design
  reads the port budgets again against the routed tree, as sign-off does, and
  aims at each grade's setup target. r36, the 1.25 GHz grade with the old
  repair, missed setup at sign-off by 0.4 ps on a stream input end that the
  repair had read at +5.0 ps.
* Route check (``e888e5b``). A fresh global route without overflow wrote the
  earlier route's congestion markers into its report, and the check failed r36
  on them. It now clears them first.
* Pins (``7fbc236``). Both grades place every signal pin from
  ``flow/pins.tcl`` (release 1.2's pins). The 1.175 GHz grade had placed its
  own, and on the new netlist the placer moved them (r37), which CI's pin check
  found. r39's abstract has release 1.2's checksum.
* Hand-off read-back (``0dce869``). The timing views are compared with each
  port's own worst path in a flat timing of the final layout, which must agree
  within 3 ps with the sign-off run's table wherever the table holds the same
  path. The table keeps only the worst path of each endpoint, and on r37 the
  old check had compared ``s_axis_tvalid`` hold at FF (view 38.6 ps) with a
  path that does not start at the port (147.7 ps).
* Slew ECO stage (``c197d83``, ``ab925ba``). ``flow/eco_slew.tcl`` runs after
  the router. It times the routed database on the flow gate's extraction,
  upsizes the driver of each pin over its slew limit within its family until
  the pin is 10% under the limit, routes the touched nets again and fails if a
  pin stays over; with no pin over a limit it writes nothing. On r38's routed
  database it took ``wire32607`` and ``rebuffer27531`` from BUFx3 to BUFx4 (363
  and 333 ps before, on the gate's extraction), which gives r40; on r39 it
  writes nothing. The flow gate counts slew and capacitance misses (``33392ff``)
  and the router violations of the stage's routing (``ab925ba``).
* ``runs/signoff.csv`` holds the figures of r39 (record run rec39) and, for the
  1.25 GHz grade, r40's setup and hold slack (record run rec40,
  ``--only slack`` on r40 after full11g) and rec38's other figures, which
  full11g printed the same at its precision.

Targets
~~~~~~~

================================= ======================== =========== =========== =========== ===========
target                            limit                    r30 (1.2,   r39 (1.2.1, r34 (1.2,   r40 (1.2.1,
                                                           1.175 GHz)  1.175 GHz)  1.25 GHz)   1.25 GHz)
================================= ======================== =========== =========== =========== ===========
setup slack at SS, every mode     at least +20 ps (1.175), +49.1 ps    +38.3 ps    +32.4 ps    +21.2 ps
                                  +10 ps (1.25 GHz)
hold slack at FF, every mode      at least 0               +5.6 ps     +5.1 ps     +3.4 ps     +6.1 ps
hold repair cells                 at most 1,770 (1.1)      675         817         1,045       1,467
hold cells on stream inputs, and  within 435 ps (1.25 GHz)                         253,        653,
worst setup behind them                                                            +82.8 ps    +24.9 ps
logic power at full insert load   at most 40.6 mW (1.1)    35.5 mW     36.5 mW     38.4 mW     37.6 mW
power at full insert load                                  159.9 mW    161.0 mW    169.7 mW    169.0 mW
power in parallel BIST            at most 185.9 mW (1.1)   178.9 mW    183.0 mW    190.4 mW    191.7 mW
standard-cell area                under 17,956 um2 (1.1)   17,290 um2  17,488 um2  17,536 um2  17,404 um2
placed cells                      under 120,642 (1.1)      106,400     107,967     108,980     107,649
clock insertion at SS, func, bist at most 380 ps           355.7 ps    362.3 ps    375.6 ps    367.6 ps
least macro lead at FF            no lag                   25.4 ps     41.0 ps     22.1 ps     24.8 ps
worst macro input hold at FF      at least 0               +16.4 ps    +10.9 ps    +21.5 ps    +31.5 ps
static IR drop, VDD and VSS       at most 2.4%             1.37, 1.35% 1.40, 1.53% 1.34, 1.64% 1.44, 1.40%
SLVT share                        at most 35%              6.4%        6.7%        7.8%        8.4%
cell leakage at SS                                         948 uW      1,046 uW    1,079 uW    not run
scan chains                       16, within 1%            1,440-1,441 1,440-1,441 1,440-1,441 1,440-1,441
lockup latches                                             916         950         955         938
outline                           at most 91,500 um2       91,497 um2  91,497 um2  91,497 um2  91,497 um2
================================= ======================== =========== =========== =========== ===========

Limits marked (1.1) are the targets of release 1.1, which the 1.175 GHz grade
keeps. Every power figure is an estimate, because the SRAM models are typical
only, and the leakage at SS (``scripts/leakage_ss.tcl`` on full10 and full10g)
counts the standard cells only. The hold cells by class come from
``scripts/hold_classes.tcl`` on the record runs rec39 (FF) and rec38 (SS, on
r38, which has the same hold cells as r40).

Verdicts
~~~~~~~~

* ``signoff run --release`` of the 1.175 GHz grade (run full10, inside ``make
  signoff``): SIGNOFF PASS, 29 passed, frozen, antenna, rebuilt, levels and
  faults not applicable, and the record check passed 20 of 20 items. The
  project's checks in the same ``make signoff``: power targets (183.03 mW in
  BIST, 36.54 mW of logic at full insert), macro power on both workloads, worst
  macro input hold +10.9 ps, clock report (insertion 315.3 to 362.3 ps at SS,
  least macro lead 41.0 ps at FF, no hold cell in a macro input cone), SLVT
  share 6.7%, floorplan and scan check (utilization 64.4%, 950 lockup
  latches), flow gate (+32.8 ps setup, +6.1 ps hold), scan-shift, four-state
  and the three BIST SVF netlist simulations: all passed. ``make signoff`` took
  135 minutes.
* ``make handoff`` (1.175 GHz): every read-back passed, in 23 minutes
  (abstract, slots, GDS, scan chains, and the six timing views). The largest
  differences of a view from the flat timing are 25.3 ps below at SS and
  16.7 ps below at FF, both on the hold of ``m_axis_tvalid``, and 3.5 ps above,
  on the hold of ``scan_in[0]`` at SS; the flat timing equalled the sign-off
  table within 0.1 ps wherever the table holds the port's own path.
* ``signoff run --release`` of the 1.25 GHz grade (run full11g, inside ``make
  GRADE=1250 signoff`` in the clone of ``b2d7689``): SIGNOFF PASS, 29 passed,
  frozen, antenna, rebuilt, levels and faults not applicable, and the record
  check passed 20 of 20 items. Electrical passed 31 of 31; the worst slew at SS
  is 293.9 ps at ``rebuffer18400/Y`` (limit 320 ps), a pin that the ECO stage
  did not touch. The project's checks in the same ``make GRADE=1250 signoff``
  all passed: macro power on both workloads (168.96 mW at full insert, 37.6 mW
  of it logic), worst macro input hold +31.5 ps, clock report (insertion 306.1
  to 367.6 ps at SS, least macro lead 24.8 ps at FF, no hold cell in a macro
  input cone), SLVT share 8.4%, floorplan and scan check (utilization 64.3%,
  938 lockup latches), flow gate, and the scan-shift, four-state and three
  BIST SVF netlist simulations. ``make GRADE=1250 signoff`` took 178 minutes,
  with CI running beside it for 32 of them.
* ``make GRADE=1250 handoff`` (``DROP_IN_REFERENCE`` set to the 1.175 GHz
  grade's hand-off abstract from the clone of ``3164d51``): every read-back
  passed, in 31 minutes (abstract, slots, GDS, scan chains, and the six timing
  views), and its abstract equals the 1.175 GHz grade's. The largest
  differences of a view from the flat timing are 30.2 ps below at SS, on the
  hold of ``m_axis_tvalid``, 15.4 ps below at FF, on the hold of
  ``scan_out[0]``, and 3.5 ps above, on the hold of ``m_axis_tready`` at SS;
  the flat timing agreed with the sign-off table within the check's 3 ps
  wherever the table holds the same path.
* Run full10g (r38, clone of ``3164d51``): SIGNOFF FAIL, 28 passed, failed:
  electrical, on ``wire32607/Y`` at 354 ps against 320 ps at SS in every mode
  (a BUFx3_ASAP7_75t_R driving 59 fF of wire to ``wd_in[233]`` of
  ``u_probe.gen_bank[5].u_bank.u_key.u_macro``). The routed repair had warned of
  it, the flow gate then checked no slew, and rec38 ran no electrical check.
  r40 mends it.
* Record run rec39 (``0dce869``, layout r39): PARTIAL with four checks
  (placement, slack, power, routing), all passed; the other figures of the
  grade come from the same netlist and stay as rec37 wrote them. Record run
  rec38 (``e888e5b``, layout r38): PARTIAL with nine checks, all passed. Record
  run rec40 (layout r40, after full11g): PARTIAL with the slack check, passed,
  which wrote r40's setup and hold slack.
* ``.ci/run`` on a clean clone of ``b2d7689``: 18 of 18 steps passed in 32
  minutes, and the flow rebuilt r39's routed DEF byte for byte through the slew
  ECO stage, which wrote nothing. An earlier attempt on the same commit was
  stopped after its layout and flow gate steps had passed, to leave memory to
  the release run full11g beside it. On a clean clone of ``8e87ea5`` (the log
  excerpts moved to the tools folder, a comment in ``flow/layer_rc.tcl``): 18 of
  18 in 30 minutes, r39's routed DEF again byte for byte. The later commits
  change documents and ``runs/signoff.csv`` only.

Views
~~~~~

``make handoff`` writes the 1.175 GHz grade's files into ``build/handoff`` and
``make GRADE=1250 handoff`` the 1.25 GHz grade's into ``build/g1250/handoff``,
with the same names. The checksums are those of the builds in the release clones,
``3164d51`` for 1.175 GHz and ``b2d7689`` for 1.25 GHz (written by the hand-offs
into ``SHA256SUMS``). The LEF has one
checksum in both grades and in releases 1.1 and 1.2. Files of the same content
(the func, bist and tap constraints of one corner, and the two SPEF files of one
grade) have the same checksum.

=================================== ================================================================
file                                sha256, 1.175 GHz (r39, full10) above, 1.25 GHz (r40, full11g) below
=================================== ================================================================
stavanger_dict_func_ss.sdc          a1258c6c6e1e34efd531a15f01540705678573cfd9ecd66187775df8899478b3
                                    368c948e6757bfba20a509e64c8111ddc6d8e330093b81d3bb850d8a600c281f
stavanger_dict_func_ff.sdc          db57105a56e556c35798a6fc7bd5f55a54a3f340af312445ebdc21dc6815d0c8
                                    650df2ec82fd50d9ac6998ae216920ac35f3eb55b02ce0d78e9791871511a981
stavanger_dict_shift_ss.sdc         f37eadc4eba2b64a490dc09e3752c5180710175d3882bb7a865b4c4979258560
                                    11477b571a0a4b03fc83b79eb461377d4411e06e9fa5e6f23b406b9d0826af8e
stavanger_dict_shift_ff.sdc         8f5ca00a22283897f5160511fd7bfc5406fe56dad0cd233af7baef7ff7944492
                                    fade057456d1bed5777f85b4903da9ffcf40c72da12d9628eeada88220022b17
stavanger_dict_capture_ss.sdc       4996e5def40dba151d7f8eb1564659d4bba8e53ab1333bc19c9ae4b32e1474d6
                                    25f0528f0564657f0d15091cbc0b05ae41355637533f0f33bb6659281b6e543c
stavanger_dict_capture_ff.sdc       5eaa46f45e78d11c3da655742d36fb28e66bfe2ff2c8a8cfef84dc1bc1f2c144
                                    021b10aefe656ddd7e9182043ac4aa770394eed3ad79d45ac6e2efa60e533c46
stavanger_dict_bist_ss.sdc          a1258c6c6e1e34efd531a15f01540705678573cfd9ecd66187775df8899478b3
                                    368c948e6757bfba20a509e64c8111ddc6d8e330093b81d3bb850d8a600c281f
stavanger_dict_bist_ff.sdc          db57105a56e556c35798a6fc7bd5f55a54a3f340af312445ebdc21dc6815d0c8
                                    650df2ec82fd50d9ac6998ae216920ac35f3eb55b02ce0d78e9791871511a981
stavanger_dict_tap_ss.sdc           a1258c6c6e1e34efd531a15f01540705678573cfd9ecd66187775df8899478b3
                                    368c948e6757bfba20a509e64c8111ddc6d8e330093b81d3bb850d8a600c281f
stavanger_dict_tap_ff.sdc           db57105a56e556c35798a6fc7bd5f55a54a3f340af312445ebdc21dc6815d0c8
                                    650df2ec82fd50d9ac6998ae216920ac35f3eb55b02ce0d78e9791871511a981
stavanger_dict.gds                  f0ff0b8f922766bac66ec60c896c8fd6cfcbaad0ee57c5a69d51f2e7bbc76fa6
                                    87bca0df00793dd874c6ab92bfc63f1217fe0eeb694e3673ad6ff73bfe96ae57
stavanger_dict.lef                  2b58c52c459dc04b65a21226aef05c5bd31ed71d1926477da2540bb850d80d3f
                                    2b58c52c459dc04b65a21226aef05c5bd31ed71d1926477da2540bb850d80d3f
stavanger_dict.v                    0da347c26c08cdd91739d02e50c73c6f2b5ef6ea2ec774d05a9c8e4f5f7bfd51
                                    567fadbf4d5c1a5d5a527d35dedca11dc5132bd0ce3a933b9f9fa6d00745be99
stavanger_dict.phys.v               62549648b92747ff6d14c1904ee96d1fcb5056c00128753fd71f5341d6112fe4
                                    7ee02abdb7e64713854eed3cccef29dcfb6e2cb9c2dcc0345ef53f32a4f7b094
stavanger_dict_scan_chains.txt      ba468061ff28d17cd0f9cd1916929d9660ac30ae00b9c10f64da4f2bdf507627
                                    7ae850504c6cd2c544ea9cae82a6b7ad70e421bf68563c803e2a02ba52930e7c
stavanger_dict_ss.spef              f2b7ae39dd33855cc9c2b86f7cd0f807111a16c3cfbcb6cff75482a09e7ee98b
                                    e12405ce6cd1d96be03aa3bee5915f705d2634e3118d4a719533b2fddf4c7cbe
stavanger_dict_ff.spef              f2b7ae39dd33855cc9c2b86f7cd0f807111a16c3cfbcb6cff75482a09e7ee98b
                                    e12405ce6cd1d96be03aa3bee5915f705d2634e3118d4a719533b2fddf4c7cbe
stavanger_dict_func_ss.lib          7d0a0b268a5c4a2f046808bbc66fb36569f723210cb244461c9c2febc8298ac6
                                    54d0b58b4db9ebfdaf1c526ace021a592332eccdaa613c07a44b3adf6eb1777b
stavanger_dict_func_ff.lib          254ebab637b4cdf156eee87ac4e1700d23260947a2c16403e343fc3076640631
                                    9ea4366b5543d0577db9470a546b4dbb7cdfeb347b5b4b303eb5c6396ed48e22
stavanger_dict_shift_ss.lib         e399bc2920e1ec3d6b8195b0f098e463a781734554b4963eee9121961e058097
                                    0bee72cde18173a9331ebfeaade1f2021b4a244680cf0943e213c999ae5aefd4
stavanger_dict_shift_ff.lib         d3a3f491d1d2b4aed5c8e45006c93d9ffc446fff8751a9acc0347572e02aa03e
                                    4f72b78c39d6fe01fa6e39abfffcf7266de3ddae704c24495ab28d8ee66d263f
stavanger_dict_capture_ss.lib       8abb6c04a6c0c8881f16e3c600d8d18ea3a04e5cf5dd3e880ad7417c060185c7
                                    de5ec8221d7616340116252859574b46cb437a03cbe61b91de3d7849217d1ef7
stavanger_dict_capture_ff.lib       0ef2e5b8ae6fd90d689385d6631ec822ed7a98fc470838c73348d76b1d14bddb
                                    2a4fa8df6d49d05e084c8e8b79274d8e7e9cbac96d3592863d6b522a79014985
=================================== ================================================================

What stays weak
~~~~~~~~~~~~~~~

Every weakness of release 1.2 below stands, but for those that the new layouts
measure again:

* The slew ECO stage upsizes only the cell that drives a pin over its limit,
  within its own family. A miss read on a load pin, or one that only a buffer
  or a reroute would mend, stops the flow with an error, and a pin just under the limit is not touched:
  r40's worst slew at SS is 293.9 ps against 320 ps.
* r38's stream input endpoints behind hold cells keep +24.9 ps of setup at SS
  (r34: +82.8 ps), with 653 hold cells on those paths (r34: 253). r40 has the
  same hold cells; its classes were not measured again.
* r40's setup at SS is +21.2 ps against the grade's +10 ps target (r34:
  +32.4 ps).
* r39 has 817 hold cells, r37 (the same netlist with pins of its own) 1,669,
  1,088 of them between registers against r39's 282. Why the pins move so
  many hold cells was not studied, and r30's classes were not measured.
* The timing views are read back within a wide window (up to 71 ps below the
  flat timing at SS), which the integration notes derive term by term.
* The narrow derivative (release 1.3) is deferred. It was laid out on the RTL
  of ``bd9f099`` with the flow before ``e888e5b``, and on the netlist of this
  release only its placement was checked (CI).

Release 1.2
-----------

Release 1.2 adds a 1.25 GHz grade (``clk`` at 0.800 ns) of the same block
beside the 1.175 GHz grade. Both grades have the RTL of release 1.1 (frozen at
``bd9f099``), its testbench, outline, pins and supply straps, and both build
from one checkout: ``make signoff`` builds the 1.175 GHz grade, ``make
GRADE=1250 signoff`` the 1.25 GHz grade. One flow change reaches both grades,
so the 1.175 GHz grade has a new layout (r30) with a record run of its own. The
grade's layout is r34, which is r33 with the pins of the 1.175 GHz grade. In one
clean clone at commit ``a324fe6``, without a break, ``make signoff`` (run
full8), ``make GRADE=1250 signoff`` (run full8g), ``make handoff`` and ``make
GRADE=1250 handoff`` ran one after the other, and every figure of the targets
below comes from those runs. The run records "Run r27 at 0.800 ns: the 1.25 GHz
grade before any change" and "Runs r28 to r34: the 1.25 GHz grade" give the runs
behind each item.

What changed, and what shows it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Grades. ``GRADE`` selects the sign-off configuration, the clock period
  (``CLK_PERIOD_PS``, which the constraints read) and the build folder. The
  grade's configuration and design description are written from the 1.175 GHz
  ones by ``scripts/grade_config.py``, and ``make grade-config-check`` fails
  on a stale copy. The grade's locked limits scale the macro power with the
  clock. ``scripts/check_macro_power.py`` takes the grade.
* Baseline. r27 at 0.800 ns missed setup by 20.7 ps at SS on twelve paths,
  six stream inputs and six estimator paths, none through a macro
  (``scripts/setup_classes.tcl``). The frozen core leaves 846 um2 for the
  grade's netlist to grow.
* Flow constraint. In the layout flow, ``scan_en`` and ``test_mode`` keep
  their five mission cycles into the test enables of the TAP's clock gates,
  where the ``clk`` to ``tck`` crossing bound gave them one. At 0.800 ns that
  path was the worst of every repair (-37 ps). Sign-off modes hold both pins
  and are unchanged. It moved the 1.175 GHz layout too.
* Grade margin. The repair margins were measured again on the grade's layout,
  and its routed hold margin is 7 ps (6.6 ps largest error of its routed
  extraction, against 5.4 ps on r24). The 1.175 GHz grade keeps 6 ps.
* Tried and taken back: the hold cells barred from setup and design repair
  (runs r31 and r32). Hold repair then had to pad what the small HB buffers
  had padded on the way, and at 1.175 GHz the hold cells rose from 675 to
  2,097 and the routed setup fell from +43.6 to +7.3 ps.
* Pins. The flow places pins by the cells that they connect to, so the grade's
  own netlist moved 579 of its 627 signal pins (r33). The grade now places every
  signal pin from ``flow/pins.tcl``, written from the 1.175 GHz grade's placed
  design by ``make pin-placement`` and checked against it by ``make
  pin-placement-check`` (in CI), and r34's abstract matches r30's in outline,
  pins and straps.
* Checks. CI builds the grade's synthesis and placement beside the 1.175 GHz
  flow and runs its early check and floorplan check. The grade's hand-off
  read-back compares its abstract with the 1.175 GHz grade's
  (``scripts/handoff_compare_abstracts.py``). ``scripts/leakage_ss.tcl``
  gives leakage at SS by threshold voltage.
* Hold cells by class. ``scripts/hold_classes.tcl`` gives the worst setup
  slack behind each class of hold cells, and ``scripts/clock_groups.tcl`` the
  clock arrivals of the probe's macros and registers. r34's 301 hold cells
  more than r33 sit on macro read data and the probe's one-stage register
  paths; the stream inputs carry 149 fewer (run record "Runs r28 to r34",
  section "Where r34's hold cells sit").
* ``runs/signoff.csv`` holds the figures of r30 (record run rec30) and of r34
  (record run rec34).

Targets
~~~~~~~

================================= ======================== =========== =========== ===========
target                            limit                    r27 (1.1)   r30 (1.2,   r34 (1.2,
                                                                       1.175 GHz)  1.25 GHz)
================================= ======================== =========== =========== ===========
setup slack at SS, every mode     at least +20 ps (1.175), +30.3 ps    +49.1 ps    +32.4 ps
                                  +10 ps (1.25 GHz)
hold slack at FF, every mode      at least 0               +5.4 ps     +5.6 ps     +3.4 ps
hold repair cells                 at most 1,770 (1.1)      1,095       675         1,045
hold cells on stream inputs, and  within 435 ps (1.25 GHz)                         253,
worst setup behind them                                                            +82.8 ps
logic power at full insert load   at most 40.6 mW (1.1)    36.1 mW     35.5 mW     38.4 mW
power at full insert load                                  160.6 mW    159.9 mW    169.7 mW
power in parallel BIST            at most 185.9 mW (1.1)   179.3 mW    178.9 mW    190.4 mW
standard-cell area                under 17,956 um2 (1.1)   17,371 um2  17,290 um2  17,536 um2
placed cells                      under 120,642 (1.1)      106,869     106,400     108,980
clock insertion at SS, func, bist at most 380 ps           360.8 ps    355.7 ps    375.6 ps
least macro lead at FF            no lag                   31.5 ps     25.4 ps     22.1 ps
worst macro input hold at FF      at least 0               +19.2 ps    +16.4 ps    +21.5 ps
static IR drop, VDD and VSS       at most 2.4%             1.18, 1.23% 1.37, 1.35% 1.34, 1.64%
SLVT share                        at most 35%              6.4%        6.4%        7.8%
cell leakage at SS                                         987 uW      948 uW      1,079 uW
scan chains                       16, within 1%            1,440-1,441 1,440-1,441 1,440-1,441
lockup latches                                             915         916         955
outline                           at most 91,500 um2       91,497 um2  91,497 um2  91,497 um2
================================= ======================== =========== =========== ===========

Limits marked (1.1) are the targets of release 1.1, which the 1.175 GHz grade
keeps; r30 keeps every figure of release 1.1's table. The grade's column is
r34, its release layout: r33's netlist with the 1.175 GHz grade's pins. r33 (record
run rec33) had +29.3 ps of setup, +6.4 ps of hold, 744 hold cells, 17,419 um2
and 108,259 placed cells; the run record "Runs r28 to r34" gives where r34's
other hold cells sit. Every power figure is an estimate, because the SRAM models
are typical only, and the leakage at SS (``scripts/leakage_ss.tcl`` on the
record runs) counts the standard cells only. The 1.25 GHz grade draws
9.7 mW more at full insert load and 11.5 mW more in BIST, mostly in
the macros, whose power scales with the clock.

Verdicts
~~~~~~~~

* ``signoff run --release`` of the 1.175 GHz grade (run full8, inside ``make
  signoff`` in a clean clone at ``a324fe6``): SIGNOFF PASS, 29 passed, frozen,
  antenna, rebuilt, levels and faults not applicable, and the record check
  passed 20 of 20 items (the 18 figures of rec30 and two completeness
  items). The flow rebuilt r30's routed DEF byte for byte. The project's checks in the same ``make signoff``: full insert power
  159.9 mW, macro power on both workloads, worst macro input hold +16.4 ps,
  clock report (insertion 301.5 to 355.7 ps at SS, least macro lead 25.4 ps at
  FF, one hold cell in a macro input cone), SLVT share 6.4%, floorplan and scan
  check, flow gate, scan-shift, four-state and the three BIST SVF netlist
  simulations: all passed. ``make signoff`` took 98 minutes.
* ``signoff run --release`` of the 1.25 GHz grade (run full8g, inside ``make
  GRADE=1250 signoff`` right after, in the same clone): SIGNOFF PASS, 29
  passed, the same not applicable, and the record check passed 20 of 20 items
  against rec34. The flow rebuilt r34's routed DEF
  byte for byte. The project's checks in the same ``make``: full insert power
  169.7 mW, macro power on both workloads at the grade's figures, worst macro
  input hold +21.5 ps, clock report (insertion 310.9 to 375.6 ps at SS, least
  macro lead 22.1 ps at FF, no hold cell in a macro input cone), SLVT share
  7.8%, floorplan and scan check (utilization 64.5%, 955 lockup latches), flow
  gate, scan-shift, four-state and the three BIST SVF netlist simulations: all
  passed. ``make GRADE=1250 signoff`` took 114 minutes.
* ``make handoff`` and ``make GRADE=1250 handoff`` in the same clone, in that
  order: every read-back passed in both (abstract, GDS, scan
  chains, the six timing views against full8 and full8g), and the grade's
  abstract matched the 1.175 GHz grade's (drop-in comparison). The LEF of r30
  and of r34 has the checksum of release 1.1's. 17 and 12 minutes.
* ``.ci/run`` on a clean clone at ``a324fe6``: 16 of 16 steps in 21 minutes,
  with the routed DEF of r30, while the hand-offs ran.
* Record runs: rec30 on r30 (commit ``c6565ad``), rec33 on r33 (``b5ccd4d``) and
  rec34 on r34 (``519d531``), each ``signoff run ... --record``: SIGNOFF PASS,
  28 passed, frozen, antenna, rebuilt, levels, faults and record not
  applicable.
* The project's checks on r33 passed as well (macro power, worst macro input
  hold +21.7 ps, clock report, SLVT share 7.8%, floorplan and scan check, flow
  gate and the netlist simulations).
* Earlier CI: ``.ci/run`` at ``c6565ad`` passed 15 of 15 steps, at ``9dc03a9``
  the new pin check failed on its own script (fixed in ``79cf859``), and at
  ``79cf859`` 16 of 16 passed in 23 minutes.
* The drop-in comparison of the abstracts (outline, pins, M8 and M9 straps),
  each abstract written by the hand-off's own step: r33 against r30 failed on
  579 moved pins, r34 against r30 passed, and r30 against release 1.1's r27
  passed.
* Not run: a rebuild of release 1.1 or 1.0.1 from their commits with the
  grade's limits file copied in (below).

Views
~~~~~

``make handoff`` writes the 1.175 GHz grade's files into ``build/handoff`` and
``make GRADE=1250 handoff`` the 1.25 GHz grade's into ``build/g1250/handoff``,
with the same names. The checksums are those of the builds in the release clone
at ``a324fe6``. The LEF has one checksum in both grades and in release 1.1. Files
of the same content (the func, bist and tap constraints of one corner, and the two
SPEF files of one grade) have the same checksum.

=================================== ================================================================
file                                sha256, 1.175 GHz (r30, full8) above, 1.25 GHz (r34, full8g) below
=================================== ================================================================
stavanger_dict_func_ss.sdc          96ff2758141796f7a1a78a93e7f141d90adac1a159de01bce6b31fa8843eac5d
                                    2952d833bfd4badf6e17e7d6625b83fddf6a934c518119f04d6481753b4718e2
stavanger_dict_func_ff.sdc          bdfaf06bab23f7577b13348cedcd7d4f2ace2eae9df07d2a8175c77a767165bd
                                    600f88e813ba4444f4cf540982db08d1a03838bcbc7e059e67938d601ef7a35c
stavanger_dict_shift_ss.sdc         9e51771dc7c0ab8464e94fbd13a59511e49f3ca4df2d9e92248da5ef3e9f7f81
                                    f8badc3e7eae882cd066cea6626a3e09a9b506c8b1aae127975bb4e4eae3dca3
stavanger_dict_shift_ff.sdc         2279f8cbe40d8d48797a4a3c03ec21a7a7adbade5bed0a2aacce5bd01f9a3931
                                    5802d6e51c34c1f4a486800a25df885aca5e2aa87485088a2d48f44dea21f6f5
stavanger_dict_capture_ss.sdc       3b95ccf72d0aee869dad710f398ce7a08b4eab41e98f3033c06f506aef6d498f
                                    ac1cdd6260684ae6954bdf778531313b3903c73970bdb3b59a472e5529dbc6b8
stavanger_dict_capture_ff.sdc       8b8b783173cd2ffd5d41eae62b8d21e20a7e8dad56343dfa91d67f3568c17b13
                                    5dc7734f0355db6828d052e30f012e175cdb0f3445e458780de4cda2041cc242
stavanger_dict_bist_ss.sdc          96ff2758141796f7a1a78a93e7f141d90adac1a159de01bce6b31fa8843eac5d
                                    2952d833bfd4badf6e17e7d6625b83fddf6a934c518119f04d6481753b4718e2
stavanger_dict_bist_ff.sdc          bdfaf06bab23f7577b13348cedcd7d4f2ace2eae9df07d2a8175c77a767165bd
                                    600f88e813ba4444f4cf540982db08d1a03838bcbc7e059e67938d601ef7a35c
stavanger_dict_tap_ss.sdc           96ff2758141796f7a1a78a93e7f141d90adac1a159de01bce6b31fa8843eac5d
                                    2952d833bfd4badf6e17e7d6625b83fddf6a934c518119f04d6481753b4718e2
stavanger_dict_tap_ff.sdc           bdfaf06bab23f7577b13348cedcd7d4f2ace2eae9df07d2a8175c77a767165bd
                                    600f88e813ba4444f4cf540982db08d1a03838bcbc7e059e67938d601ef7a35c
stavanger_dict.gds                  6dc462b0822b84e6eda74b2bcfc1693faaa8fb6d4a9101cbf2b19707c5fe831f
                                    eee919db6dd7bbeadac12e26b934cfd5889e98ae75602dfdebb655e77922331f
stavanger_dict.lef                  2b58c52c459dc04b65a21226aef05c5bd31ed71d1926477da2540bb850d80d3f
                                    2b58c52c459dc04b65a21226aef05c5bd31ed71d1926477da2540bb850d80d3f
stavanger_dict.v                    f671557b7d8ea9488b596d76d8cef9f4ffd365dc9f96b22e9b400998eae482b3
                                    d05c0219e5701a455e41e5b8f71bb7718b1f7681a48d13022881535fa55bb506
stavanger_dict.phys.v               be462808be70c6cddd4189dc5afd52bcec2136f310c5fc9c35864ceb03e5f7d9
                                    bc369689ca578ced8507a9ebe06b2e3408f1e2c7a7445dbae8553e282c9086ea
stavanger_dict_scan_chains.txt      306b79480b811966638c32d41a491ea8046b6dcb29975dba3f7ffe95901f3e2a
                                    6c7954d94dfd44add1a930b9d8a05d2ddd5636021eefa56aa82f9eef0aa0e70b
stavanger_dict_ss.spef              c8873fc975a0a09d8008f1168bb1f3d7997bc7390bda0098d6167ca4a16e5298
                                    78fb8b4db48a1e6c9a4f049b901560190b86f13e7c2ff313ddaa5b1af9a45181
stavanger_dict_ff.spef              c8873fc975a0a09d8008f1168bb1f3d7997bc7390bda0098d6167ca4a16e5298
                                    78fb8b4db48a1e6c9a4f049b901560190b86f13e7c2ff313ddaa5b1af9a45181
stavanger_dict_func_ss.lib          4034da18d0f178ff2b28a35845fd1283c829a7eba73ef1653875cb89d916371b
                                    4c701485dc65993042cf800419b409115e403433c7f3e20e61a71b8de518449c
stavanger_dict_func_ff.lib          e54768470bdd63599328edc4fc9db6bba1c280d4e13109fe13b8c975c41bc8e1
                                    c32e9ba97c7ea0f1fb84f43f26db84f9e7a78d7fc93845de366c8f6f99e2d93a
stavanger_dict_shift_ss.lib         ac68a5f4d9df16f04dc6c8f633c2bd8f2c46c921e652ba4329634a7862d7460b
                                    724c96bc8753281e11896a6965c7b64a953dcbf11c43dd80dc67c7f7249fcd88
stavanger_dict_shift_ff.lib         4d5adc8fd0e4bd300bec08d8d0d2aa08e553592b10e4658dc23083707db55332
                                    6dfef6795ff7e607ad85854f85658d468c892cc71e8bd2a568213a44807f4d37
stavanger_dict_capture_ss.lib       b79aaf782ded43ca2459436a82c3d5c85a9d39cf59f458711a95ca01c08bd14b
                                    a977221b93c7f124fb9a05254bf79549edd9a93e6a62e3b78970d368e26affdb
stavanger_dict_capture_ff.lib       e04c4287cd94a1d56af0900b7b5fcec786d720df47ddab8a09b6561e6f5b6f90
                                    3ca09ea262427b187b68b5ad311b503b911d35eaef9db9c4ac7c3340d66afca3
stavanger_dict_func_ss.insertion    5077d82167ff2b3921878a6b3d016d0018579e3c8698c98d0918d1284adc1bc1
                                    f093a6ba61657aad94babdb1bc8383d00227fcd88a9f21a249a868783e95eced
stavanger_dict_func_ff.insertion    3baaa141b6a5d867a86dc027e3f32716c336de574516b6cb16d693fda9499e26
                                    1a15e0b9a15d452ed8a549a132136e97d01e186752e784b01a9f4ba3b1cb124f
stavanger_dict_shift_ss.insertion   ab0b9d546f169c1aadee1214b62434be9512467cc9e7d492263a4b1ae5dadd43
                                    5b31275395b337bb7d197fa6439be0046f857ae8d9c1aac43a6d05ea21e6b9f7
stavanger_dict_shift_ff.insertion   cb5f5cc36bcdaddefd6319bf4d9becde90addc5a2ff6e4308b7171710e1aa1d9
                                    bdbe78404f4f8065fff793b82e9ce5d02d8882468b5c83ffe1227b2772713b4a
stavanger_dict_capture_ss.insertion 984c9bb169150992eee1fc6c44992cd42732a18565457d2f3169450df9c9db15
                                    1f27569a3c036422894e69092f0c13b6bc9abf74220767a08b9a8e98474a2f04
stavanger_dict_capture_ff.insertion c253bf53be6f787094571e22b8466942eb5126b9b9f4da2372a9ace0fc4a6676
                                    d43eef3d0e12f963a127ab5152fd6fdc1bb3dff0ff6eb5cfb0bbbdc6f3f768e1
=================================== ================================================================

Rebuilding releases 1.1 and 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 rebuilds from ``774f55f`` and release 1.0.1 from ``053a82a``, each in
a clean clone with ``make signoff`` and ``make handoff``. The lock check compares
every locked file, and those commits predate the grade's limits, so
``signoff/stavanger_dict_1250.limits.toml`` of this release must be copied into
the clone before ``make signoff``. Nothing else of the older commit changes.

What stays weak
~~~~~~~~~~~~~~~

Every weakness of release 1.1 stands, but for the one below that the grade's
runs measured. New with release 1.2:

* The hold cells are free to every repair, so design and setup repair use HB1xp67
  as a small buffer (about 1,400 cells in r30 and 1,700 in r33). Barring them
  there (runs r31 and r32) tripled the hold repair cells at 1.175 GHz and cost
  36 ps of routed setup, because those small buffers pad hold on the way.
* The locked netlist benches run the 1.25 GHz grade's netlist with a 1.175 GHz
  ``clk`` in zero delay, so the grade's period is not simulated there. The
  signoff bench runs the RTL at each grade's own clock (32,363 BIST cycles at
  1.25 GHz against 32,398).
* The grade's routed extraction reads hold at FF up to 6.6 ps above sign-off on
  long stream input nets, so its routed margin is 7 ps and the 1.175 GHz grade's
  stays 6 ps from r24. The margins before routing were not measured on r30.
* Key bank 4's clock leads its input registers by 22.1 ps at FF in the 1.25 GHz
  grade (r34) and 25.4 ps in r30, against 31.5 ps in r27; none lags.
* r30 has one hold cell in a macro input cone, which r27 had not.
* The grade's hold at FF is +3.4 ps, at ``m_axis_tready`` into
  ``u_page.u_output.skid_valid``, below the 7 ps that its routed repair aims at on
  its own extraction (r33 had +6.4 ps). That extraction reads stream input ends
  up to 6.6 ps high, which is why the margin is 7 ps; the end itself was not
  studied further.
* The grade's clock insertion at SS reaches 375.6 ps, 4.4 ps under the 380 ps
  cap (r33: 360.1 ps). A grade layout that moves the tree again may need its
  clock settings looked at first.
* r34 has 1,045 hold cells against r33's 744, with the same netlist and flow;
  the pins moved the placement, and the tree then clocked the index and heap
  read data registers 5 to 7 ps later against their macros, and moved the
  one-stage probe register pairs. r34 has 117 um2 more standard-cell area than
  r33, and the cells sit on no path short of setup. No run tried to win them
  back.

Release 1.1
-----------

Release 1.1 recovers power and area that release 1.0.1 spent on hold repair and
the clock network, on layout r27, at the same outline and with the same RTL
(frozen at ``bd9f099``), testbench and constraints. ``make signoff`` ran once,
uninterrupted, in a clean clone at commit ``774f55f``, and every figure below comes
from that run (sign-off run full7, with the same figures as the record run rec27 on
the same layout) and the ``make handoff`` after it. The run records "Run r24: power
and hold repair before any change", "Run r25: clock gating in synthesis and hold
repair on the routed design" and "Run r27: release 1.1" give the runs behind each
change. Later commits change documents, and write the port buffer script more
simply (commit ``3c4bbea``), after which a rebuild gave the routed DEF of r27 byte
for byte.

What changed, and what shows it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Baseline. r24 was measured before any change: power by group and unit on both
  workloads, hold buffers by endpoint class with their delay at FF and SS, and the
  worst setup paths that carry them (``scripts/power_split.py``,
  ``scripts/hold_classes.tcl``, ``scripts/hold_paths.tcl``). The stream inputs held
  1,439 of the 3,540 hold buffers, and the enabled registers were clocked every
  cycle.
* Clock gates from synthesis. Every register enable that 16 or more bits share
  gets an ``ICGx1`` in place of its hold multiplexer (490 gates over 7,589 bits),
  with its test enable on ``scan_en``. The RTL is unchanged; the equivalence proof
  takes each gate as the enable of its registers. Chains that cross between gated
  branches take lockup latches (915, from 261).
* Hold repair. Repair before routing aims at 0 ps on its estimates, and the last
  repair runs on the routed design, timed on an extraction with sign-off's rules and
  via resistances, with a margin of 6 ps. Both margins are derived in the
  specification ("Timing repair margins") from r24, endpoint by endpoint, where the
  estimates erred by up to 31 ps and the routed extraction by at most 5.4 ps. The
  kit's hold cells (HB1xp67 to HB4xp67) replace chains of buffers.
* Macro inputs. The clock report's "hold buffers at macro inputs" of r24 (1,716)
  were design and setup repair buffers; it now counts the hold cells in each
  macro's input cone (31 on r24, 0 on r27) and the other buffers apart.
* Stream ports. The minimum input and output delays are derived in the
  integration notes from the neighbours on the spine. The derivation gives at most
  5.8 ps for a matched neighbour of this build and below 0 for any other, so the
  minimum stays 0 ps.
* The core keeps its height of RTL freeze (die 321.5 x 284.6 um), every signal port
  meets exactly one buffer whose net repair leaves alone, the flow gate times a
  routed layout on the routed extraction, and the scan traces pass through clock
  inverters.
* ``runs/signoff.csv`` holds the figures of r27 (record run rec27).

Targets
~~~~~~~

============================================ ===================== ============ ============
target of release 1.1                        limit                 r24 (1.0.1)  r27 (1.1)
============================================ ===================== ============ ============
hold repair cells                            at most 1,770         3,540        1,095
logic power at full insert load (typical)    at most 40.6 mW       45.2 mW      36.1 mW
power in parallel BIST (typical)             at most 185.9 mW      185.9 mW     179.3 mW
standard-cell area                           under 17,956 um2 (1)  18,138 um2   17,371 um2
placed cells                                 under 120,642         120,642      106,869
setup slack at SS, every mode                at least +20 ps       +25.6 ps     +30.3 ps
hold slack at FF, every mode                 at least 0            +11.8 ps     +5.4 ps
clock insertion at SS, func and bist         at most 380 ps        350.2 ps     360.8 ps
least macro lead at FF                       no lag                11.6 ps      31.5 ps
static IR drop, VDD and VSS                  at most 2.4%          1.24, 1.70%  1.18, 1.23%
SLVT share                                   at most 35%           4.5%         6.4%
scan chains                                  16, within 1%         1,440-1,441  1,440-1,441
outline                                      at most 91,500 um2    91,497 um2   91,497 um2
============================================ ===================== ============ ============

(1) r24's 18,138 um2 less the hold buffer area removed: 294 um2 of BUFx2 and BUFx4
in r24 against 112 um2 of HB cells in r27.

Every power figure is an estimate, because the SRAM models are typical only. Of
the 9.1 mW less logic power at full insert load, the registers give 8.2 mW
(23.7 to 15.6 mW) and the repair buffers 1.1 mW, while the clock network draws
12.5 mW against 12.2 mW, with 527 clock gates in place of 37.

Verdicts
~~~~~~~~

* ``signoff run --release`` (run full7, inside ``make signoff`` in a clean clone at
  commit ``774f55f``): SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and faults
  not applicable, and the record check compared 20 of 20 figures with rec27.
* The project's own checks in ``make signoff`` on r27: all passed (full insert
  power 160.6 mW, macro power on both workloads, worst macro input hold +19.2 ps
  at FF at key banks 4 and 5, clock report, SLVT share 6.4%, floorplan and scan
  check, flow gate, scan-shift, four-state and three BIST SVF netlist
  simulations). ``make signoff`` took 86 minutes with four layout threads.
* ``.ci/run`` on a clean clone at commit ``774f55f``: 11 of 11 steps in 19 minutes,
  with the routed DEF of r27.
* ``make handoff`` on r27 and full7, in the release clone: every read-back check
  passed, in 9.5 minutes. The same hand-off from the record run rec27 gave the same
  read-back figures and clock insertion files.
* Record run rec27 on r27 (``signoff run --record``, commit ``9edefd8``): SIGNOFF
  PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not
  applicable. Power run at full insert load on r27: 160.6 mW.
* The project's checks on r27: clock report (insertion 308.2 to 360.8 ps at SS,
  least macro lead 31.5 ps at FF, no hold cell in any macro input cone), floorplan
  and scan check, SLVT share 6.4%, flow gate (+28.6 ps setup, +6.6 ps hold on the
  routed extraction), equivalence proof, scan-shift, four-state and the three BIST
  SVF netlist simulations: all passed.

Views
~~~~~

``make handoff`` writes these files into ``build/handoff``. The checksums are those
of the build in the release clone from r27 and full7. Files of the same content (the
func, bist and tap constraints of one corner, and the two SPEF files, since the kit
has one set of extraction rules) have the same checksum.

=================================== ================================================================
file                                sha256
=================================== ================================================================
stavanger_dict_func_ss.sdc          428cd3456d8ad0409d6f3baddebb1ea544aa437e88815a5a12641cedd67e0e47
stavanger_dict_func_ff.sdc          0e72487eb9916b4fa3e92600c6ebe35896abf1192529d097fd4d4d6b5649617b
stavanger_dict_shift_ss.sdc         9097326f0a9944bfe5ce8f36d9f4b380e55fed820ae59aa56b3354057f197da3
stavanger_dict_shift_ff.sdc         4f3e0507fff08df81029fe9b0a17bb7e5e41800aab1e98f8c1cd2470e96655de
stavanger_dict_capture_ss.sdc       79b1202743e12ea64e0d74220b372db0fa0eae63e213e1a800cce95d802fba56
stavanger_dict_capture_ff.sdc       9c598d16387a3317d120fe238cb2694d690c62bae4b6c0b4ed48fda5528f7af5
stavanger_dict_bist_ss.sdc          428cd3456d8ad0409d6f3baddebb1ea544aa437e88815a5a12641cedd67e0e47
stavanger_dict_bist_ff.sdc          0e72487eb9916b4fa3e92600c6ebe35896abf1192529d097fd4d4d6b5649617b
stavanger_dict_tap_ss.sdc           428cd3456d8ad0409d6f3baddebb1ea544aa437e88815a5a12641cedd67e0e47
stavanger_dict_tap_ff.sdc           0e72487eb9916b4fa3e92600c6ebe35896abf1192529d097fd4d4d6b5649617b
stavanger_dict.gds                  ce53104429a4c57f99d944e3dbe2e990bd7e5c2ebf9011225b88513d46b464e5
stavanger_dict.lef                  2b58c52c459dc04b65a21226aef05c5bd31ed71d1926477da2540bb850d80d3f
stavanger_dict.v                    569fac3a8113fa1177ba1cc1adbb951b46b8df955db974a5204f18b7c655df12
stavanger_dict.phys.v               31bfdadf3633f5377a74393b71792d783e3cf5a8c0a74b7ffd04f9c420082aae
stavanger_dict_scan_chains.txt      00a60efc77217ef32de34bcbe37747202aa4d148614b2d7b1b751c67417409c4
stavanger_dict_ss.spef              0c7e61ce90a67543e2441cc53fdb1f54fb7aa3ba0802908ad0575b2b57ef6372
stavanger_dict_ff.spef              0c7e61ce90a67543e2441cc53fdb1f54fb7aa3ba0802908ad0575b2b57ef6372
stavanger_dict_func_ss.lib          dd42c0eecf961b450f48aa962428c6b7e04f864f7f92337a7a42f169c7fdbd52
stavanger_dict_func_ff.lib          45220d6aa7f2d34997f8aeb122c22f68de6fcc06cbaf5a54fd5e9ac636a86e11
stavanger_dict_shift_ss.lib         88f82eaa86d574273a79c84f99931904a333ecff0b5e0034cff1381dff3c1c92
stavanger_dict_shift_ff.lib         455ba335eb9d25563b90ed1fe16d7ff8dc38b77323e59155a699701802143e41
stavanger_dict_capture_ss.lib       3a76959ad85e054b781d6158f21c521f86ed13b10c178408e82a0ccef1d047dc
stavanger_dict_capture_ff.lib       d163973041ff3301096ca8ecd82602d80d1f1db5e913e9fd6208ee21d5f57ece
stavanger_dict_func_ss.insertion    1309b4dccdf7134caf0d5a6819ce08eb7261e90b10d430d60055e6cf14668d96
stavanger_dict_func_ff.insertion    cf0f9be5fc63edba6bd334c56dfadcf9e469d3df9111d6e2a24d4f915bc29ac5
stavanger_dict_shift_ss.insertion   e146fbf7dee0b4644a998472d6c202c9b60520d76b5802383b55ee87359680cd
stavanger_dict_shift_ff.insertion   134b8e92056a98bde4d3723b3276ece653a0cf7f3c2850210acd40de2d2d9728
stavanger_dict_capture_ss.insertion c4b71ff7e8c0bd3bca4711dae5a3513e7624a63433b731abb7f73deeafe0cea7
stavanger_dict_capture_ff.insertion 41eb847a4c3c24cfd03168be0be26e5518f66b9830a23a8dedad3f05cf24702c
=================================== ================================================================

Rebuilding release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 rebuilds from its commit: ``git checkout 053a82a`` in a clean clone,
then ``make signoff`` and ``make handoff`` (since release 1.2 with the grade's
limits file copied in first, as the 1.2 section says). The testbench of that commit is the one
that the lock holds, and its flow, constraints and ``runs/signoff.csv`` are those of
r24.

What stays weak
~~~~~~~~~~~~~~~

* The pipeline model holds the built re-read, write throttle and entry lifetime
  only for one bank and for chunks of at most four groups, which keeps it within
  five minutes. Its lifetime margin is one edge.
* Each reset is tested at its minimum length in every cycle of the BIST crossings,
  but no status read can be captured inside the done crossing after an abort,
  because changing the instruction takes 12 ``tck``. A start or abort that
  ``trst_n`` cuts in the first two ``clk`` cycles of its passage may go either way,
  and the bench accepts both.
* Without the reload of the probe core's entry count at a fallback every bench run
  still passes. We found no port at which it shows, since the chunk stays plain
  until its end reloads the count, so the protocol model's rule 7 rests on the
  dictionary page count alone, which the case ``count_load`` checks.
* Four mutants of the sign-off draw survive: three change only an SRAM's idle pins,
  an unused read or one address bit at every access, which the command's own
  analysis does not finish on a design of this size, and one is the redundant idle
  guard of the sweep (``probe_core.sv:77``).
* Two mutants of the control draw survive, and we found no port at which they show.
  ``allocator.sv:484`` marks a forwarding entry landed on any write of its lane; at
  two lanes only the neighbouring groups' writes can do that while the entry waits,
  and with at most three writes queued on one bank its own write follows within
  three cycles and restarts the age count, so forwarding never stops early (at four
  lanes up to seven writes can queue on one bank, so the mutant could show there).
  ``page_controller.sv:196`` drops the reset of ``config_load``. The pulse can only
  be set at the first edge of a reset, from the last state of a CONFIGURE, and the
  configuration registers are still held at the second edge, because the internal
  reset is high for at least two.
* The specification defines no stream behaviour while ``test_mode`` is high in
  mission traffic, nor whether traffic may resume after it without a reset. The
  resets runs check that no macro is accessed in that window and reset the block
  after it. The streams inside the window are not checked. The SRAM models learn of
  the window from a bit that the bench sets beside ``test_mode``, not from the pin,
  and they need their package ``sram_test_pkg`` compiled ahead of them, which every
  compile list of the project and of the sign-off command does.
* The assertion on the BIST pattern timing in ``mbist_controller.sv`` can fire at
  the first ``clk`` edge of a run that starts from a random state before the reset
  has acted (seen in two of six random starts of a fault-free BIST run in
  Verilator). No bench run of the sign-off starts a BIST run that way, and the RTL
  is frozen.
* The SRAM timing and power views are typical only, so every slack through a macro,
  the macro power and every power figure are estimates, and the macros in the GDS
  are empty cells.
* The BIST start level is unknown until the TAP is reset, so ``trst_n`` must be low
  at power-on until ``rst_n`` has been released. The BIST SVF waits a fixed
  1,600 TCK, which holds for a ``clk`` period of up to 0.990 ns, and it has been
  played in zero-delay simulation only, with two planted faults.
* The SRAM models plant every fault kind in some run except the idempotent coupling
  between two words, and state coupling is not modelled.
* The repair on the routed design counts port budgets from the register that the
  clock tree step chose. Sign-off takes the register nearest the mean of the layout
  that it judges. On r24 the choice moved the stream inputs' hold estimate by under
  1 ps.
* The repair before routing still pads endpoints whose estimate is pessimistic: on
  r27 it added 1,094 hold cells, and the repair on the routed design only 1. The
  stream inputs' estimate was 15 ps pessimistic (median) on r24.
* The clock network draws more than on r24, because each of the 527 clock gates
  drives a branch of its own with about 4.6 buffers. Its leaf buffers and the macro
  branches (BUFx12f repeaters and BUFx4 pads) were not resized.
* The hold cells are free to every repair, so design and setup repair also use
  HB1xp67 as a small buffer, at port buffers too.
* The clock gates that synthesis infers sit in the netlist only, not behind the
  RTL's ``clock_gate`` wrapper.
* The worst cells of the IR drop are large clock buffers whose current runs along
  the M2 rail to the next M5 strap, so the drop there depends on where the tree
  builder puts its buffers.
* The hand-off timing views read within a window derived in the integration notes
  (71 ps below and 24 ps above sign-off at SS, 44 and 14 at FF), wider than the
  differences seen, because the port net term is bounded from the worst scan input
  and applied to every port. A stream input is compared with the worst sign-off
  path that ends at a register from that port, which may not be the worst path
  from the port. The shift and capture views equal the func view of their corner
  apart from their names. The FF constraint files may list the macro derates in
  another order from one build to the next, which changes their checksums and not
  their content.
* The M6 short for which the router's seed had been set until release 1.0 could not
  be reproduced, so its cause is unknown (run record "Run r24: the router at its
  default seed").
* Layout runs are pinned to four threads, so that CI and ``make signoff`` build the
  same layout. Runs before r20 used other counts and are not rebuilt by the current
  flow.

Release 1.0.1
-------------

Release 1.0.1 is the block as signed off on layout r24. It corrects what release
1.0 handed to chip integration and what its tests showed, and changes neither the
RTL (frozen at commit ``bd9f099``) nor the constraints, apart from comments. One
layout setting changed: the router runs at its default seed. ``make signoff`` ran
once, uninterrupted, in a clean clone at commit ``053a82a``, and every figure
below comes from that run (sign-off run full6) and the ``make handoff`` after it.
Later commits change documents and two pieces of test code (the expected BIST
status is read in one place for both testbenches, and the hand-off timing check
lists the stream ports once), on which the function checks, the gate simulation,
the netlist runs and the hand-off read-back passed again.

What changed, and what shows it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The abstract holds the whole M8 and M9 mesh. Each rail's pin is every M8 and M9
  strap of that rail (VDD 40 on M8 and 45 on M9, VSS 39 and 44), so a top strap
  of the other rail across the block shows as a short, and the integration notes
  no longer ask the top to keep its grid off the block. The read-back compares the
  abstract's M8 and M9 shapes of each rail with the final DEF's, shape for shape,
  and failed once on a copy with one VDD strap removed.
* Timing views in shift and capture mode, at SS and FF, beside the func views,
  each written in a session of its own from its mode's constraints. The read-back
  times a scan input and output in each shift view and a stream input and output
  in each capture view against the sign-off slacks of that mode and corner. Its
  window is derived in the integration notes from the port driver left out, the
  port net, the table interpolation and the reference register of the budgets,
  and replaces the 30 ps and 10 ps chosen after the r17 comparison.
* The replay macro's ``test_mode`` mutant (``sram_256x128.sv:64``) is killed.
  Both resets runs raise ``test_mode`` with ``scan_en`` low in mid-traffic, and
  the SRAM models fail the run on any access while the bench holds it high.
  Control mutants are now 18 of 20 caught (run full6).
* BIST fault classes: the SRAM models gained inversion and idempotent coupling
  between two bits of a word, on either transition and with the aggressor on
  either side. Nine planted faults (``sa0``, ``sa1``, ``tff``, ``adf``, ``cfin``
  between words and within a word, and ``cfid`` within a word) run in two bench
  runs, each read back through the TAP against a status derived beforehand in
  the BIST note. Two ``cfid`` faults are found only in backgrounds 6 and 8, and a
  third netlist SVF run finds one in background 4. The three single-fault runs of
  1.0 were folded into the grouped runs, because the sign-off command takes at
  most twelve bench runs.
* The router's seed is gone. The short that it stood in for did not occur with
  the default seed, neither on the released flow nor at the commit that set it
  (run record "Run r24: the router at its default seed"), and r24 is r23's flow at the default seed.
* ``runs/signoff.csv`` holds the figures of r24 (record run rec24), so the release
  bars of full6 compared with the layout that they judge.
* The mode table lives in the specification only, as built (the BIST select free
  in every mode), the clock tree script's comments give actions and reasons, and
  the run history stays in the run records.

Verdicts
~~~~~~~~

* ``signoff run --release`` (run full6, inside ``make signoff``): SIGNOFF PASS,
  29 checks passed, frozen, antenna, rebuilt, levels and faults not
  applicable.
* The project's own checks in ``make signoff`` on r24: all passed (full insert
  power 169.6 mW, macro power on both workloads, macro input hold, clock report,
  SLVT share 4.5%, floorplan and scan check, flow gate, scan-shift, four-state and
  three BIST SVF netlist simulations).
* ``make handoff`` on r24 and full6: every read-back check passed, in 14.5 minutes.
* ``.ci/run`` on a clean clone at commit ``053a82a``: 11 of 11 steps in 21 minutes.

Views
~~~~~

``make handoff`` writes these files into ``build/handoff``. The checksums are those
of the build from r24 and full6. Files of the same content (the func, bist and tap
constraints of one corner, and the two SPEF files, since the kit has one set of
extraction rules) have the same checksum.

=================================== ================================================================
file                                sha256
=================================== ================================================================
stavanger_dict_func_ss.sdc          e1dcd46ce6414ae2fbb17aede8f4fe26bd2f9d4f0ea384592f447dc75b3cd4e9
stavanger_dict_func_ff.sdc          b0dbe21973e89490397f7e1e749613cf489fd38b3730eadba41ef234036c2c64
stavanger_dict_shift_ss.sdc         1eb97cd1abf997ebe2e1cc5fbddbd50a2ac776ff18ff29c8e085c96464af27aa
stavanger_dict_shift_ff.sdc         c6c1963eac1f09fac4866d8c9c115a2ed95e37b3e1a81330093c0194470d524f
stavanger_dict_capture_ss.sdc       06f865d35cd77f82caafd2140b9fe06c28f0600b3ab6e36c72e1572b17a867bc
stavanger_dict_capture_ff.sdc       98bc740a27df3e86b3d7c890d73207fbfccbaf2483557ffc23a4dca951106552
stavanger_dict_bist_ss.sdc          e1dcd46ce6414ae2fbb17aede8f4fe26bd2f9d4f0ea384592f447dc75b3cd4e9
stavanger_dict_bist_ff.sdc          b0dbe21973e89490397f7e1e749613cf489fd38b3730eadba41ef234036c2c64
stavanger_dict_tap_ss.sdc           e1dcd46ce6414ae2fbb17aede8f4fe26bd2f9d4f0ea384592f447dc75b3cd4e9
stavanger_dict_tap_ff.sdc           b0dbe21973e89490397f7e1e749613cf489fd38b3730eadba41ef234036c2c64
stavanger_dict.gds                  310d5bccf736c628690de7fad30c535f33ffdefebbba8ac82a9e8e0b0d6667d5
stavanger_dict.lef                  80fe882bb31662db7fe615995d385e483875976aadf81ab37acf51129f9125d5
stavanger_dict.v                    d3cdf1b7ecb42dee3d0d0e7f6994dab4215f423322dcdddfbb4387de74d212da
stavanger_dict.phys.v               874f4e04940fa42ac6ac3413c577527a382fae0e72eb9ce37a786e45dba1dd01
stavanger_dict_scan_chains.txt      2922e895098930bb2e0c25806a0a473fa872277d00af25355ba6d6a02df20004
stavanger_dict_ss.spef              4b67c172273ab6ae6c5689f3c702300906727ceaf40615e6826d4ee06153a801
stavanger_dict_ff.spef              4b67c172273ab6ae6c5689f3c702300906727ceaf40615e6826d4ee06153a801
stavanger_dict_func_ss.lib          8e9e849ed1645f771b9a08b31627382d77e44b86373ad7f8c2ccd1c88edacc25
stavanger_dict_func_ff.lib          c18a9d16941e35034701677362f049cff355ab50fe8c09a8fb1287f262fd397b
stavanger_dict_shift_ss.lib         755f3543b41ddd464d5aad00403b3fddc6be671d8cc2ee7e2d38b989549d0e76
stavanger_dict_shift_ff.lib         a2f6924a12292fb9074cc391f175817e1b37a184cff963457bafc3503767a0c6
stavanger_dict_capture_ss.lib       4b8db8a9b6e3fcb8b6f747472c3f88b56d46f52e43ee38ccda37d43e7e016dc2
stavanger_dict_capture_ff.lib       7a4be2cbf707ffcee9ab91917ef7a58884bb299291c59a78e74fdf36728ffe2a
stavanger_dict_func_ss.insertion    cd52fbbe7cd095b1ff5518a491843a284ba8bb7d8929868d6f6aac530ed692f6
stavanger_dict_func_ff.insertion    65a574fbb37b141ddc4ace44d463e36364e444540d03a1ba1d5df77af074d960
stavanger_dict_shift_ss.insertion   4a604b9dc71fdb62745d3277d3768a6357fbd107607bf5a943142c2ec5a7f9e1
stavanger_dict_shift_ff.insertion   5a18a3237b153a909907b4316c50a7fc5e1ea15c164d022ce4d118f4cd339e34
stavanger_dict_capture_ss.insertion 35ba70ba4d3d86ac7b6e58781a0579341558aafd71b3900922d1997810bba4ed
stavanger_dict_capture_ff.insertion 96165d13d8ad8704f58c8b7fc60594c94fdbbb40a8dbe3f9bcf133549defeeb9
=================================== ================================================================

What stays weak
~~~~~~~~~~~~~~~

The README lists every weakness. The ones that matter most to integration:

* The SRAM timing and power views are typical only, so every slack through a macro
  and the macro power are estimates, and the macros in the GDS are empty cells.
* The read-back window of the timing views is wide (up to 71 ps below sign-off at
  SS), since its port net term is bounded from the worst scan input. The shift and
  capture views equal the func view of their corner apart from their names.
* ``trst_n`` must be low at power-on until ``rst_n`` is released. The BIST SVF waits
  a fixed 1,600 TCK, which holds for a ``clk`` period of up to 0.990 ns.
* Key bank 4 leads its input registers by 11.6 ps at FF, under the planned 20 ps,
  and holds its inputs by repair buffers (+22.0 ps of hold slack at FF).
* Six mutants of the sign-off draws survive, each with the reason it shows at no
  port.

Release 1.0
-----------

Release 1.0 of STAVANGER-DICT is the block as signed off on layout r23. The RTL is
frozen at commit ``bd9f099``, the layout flow and the constraints are those of commit
``a5215fc``, and the sign-off run full5 ran at commit ``27aaad2``. Commits after
that change documents, run records and pictures, and one flow commit
(``2080607``) that moves the constraint re-read after the clock tree into a script
of its own. Its rebuild gave r23's clock tree DEF and routed netlist byte for byte.

What it contains
~~~~~~~~~~~~~~~~

* The RTL, the self-checking testbench, the reference model, the vector cases and
  the two protocol models.
* The constraints of the five modes and the layout flow, which ``make signoff``
  runs from a clean clone to GDS and through the whole sign-off run with the release
  bars.
* The hand-off views of ``make handoff``, described in the integration notes.
* The memory BIST and TAP description, with the BIST sequence as an SVF file
  (``tests/cases/bist.svf``, written by ``scripts/bist_svf.py``).

Verdicts
~~~~~~~~

* ``signoff run --release`` (run full5, inside ``make signoff``): SIGNOFF PASS, 29
  checks passed, frozen, antenna, rebuilt, levels and faults not applicable.
* The project's own checks in ``make signoff`` on r23: all passed (full insert
  power 169.7 mW, macro power on both workloads, clock report, SLVT share,
  floorplan and scan check, flow gate, scan-shift, four-state and BIST SVF
  netlist simulations).
* ``make handoff`` on r23 and full5: every read-back check passed, in 11.5 minutes.
* ``.ci/run`` on a clean clone at commit ``27aaad2``: 11 of 11 steps passed in
  18 minutes, at commit ``10afd64`` 11 of 11 in 15 minutes, and at commit
  ``df7018e`` (after the flow commit ``2080607``) 11 of 11 in 15 minutes. Each
  built the clock tree of r23 exactly (same ``4_cts.def``).

Views
~~~~~

``make handoff`` writes these files into ``build/handoff``. The checksums are those
of the build from r23 and full5. Files of the same content (the func, bist and tap
constraints of one corner, and the two SPEF files, since the kit has one set of
extraction rules) have the same checksum.

============================== ================================================================
file                           sha256
============================== ================================================================
stavanger_dict_func_ss.sdc     222f6e27a550d5453f6ff731be784d60e369881e80f5d8cb72d7dc57391eeceb
stavanger_dict_func_ff.sdc     40551bfac26d07aa3b20f06d2132746ee9e0cc3195064b8729021beb855e29df
stavanger_dict_shift_ss.sdc    c2df1c47da5a4cad74769326aecd1fe271ad4af45d92827e152e8a23eff1bf0a
stavanger_dict_shift_ff.sdc    b7dc7ffea12428ccfcaba5b739e264346050da8b1e9e0fd5fb8ed22016df6df0
stavanger_dict_capture_ss.sdc  7e6a4a8dbe1c34120303a9096bc213c6dc842886c1c0790661d5e4524f436fff
stavanger_dict_capture_ff.sdc  c4e92bbe53f3a087b6b5789bcc8244419180f6c5151b86ee17c849004f6711b1
stavanger_dict_bist_ss.sdc     222f6e27a550d5453f6ff731be784d60e369881e80f5d8cb72d7dc57391eeceb
stavanger_dict_bist_ff.sdc     40551bfac26d07aa3b20f06d2132746ee9e0cc3195064b8729021beb855e29df
stavanger_dict_tap_ss.sdc      222f6e27a550d5453f6ff731be784d60e369881e80f5d8cb72d7dc57391eeceb
stavanger_dict_tap_ff.sdc      40551bfac26d07aa3b20f06d2132746ee9e0cc3195064b8729021beb855e29df
stavanger_dict.gds             c3379a6926c798a8355d09f7dd4ca9e1662eff413b890d7e6fe82ecb66c2888e
stavanger_dict.lef             661d96b04955f69534170477ee096d9369a880796e8d0e9d530d70188fb4d3d5
stavanger_dict.v               d3cdf1b7ecb42dee3d0d0e7f6994dab4215f423322dcdddfbb4387de74d212da
stavanger_dict.phys.v          874f4e04940fa42ac6ac3413c577527a382fae0e72eb9ce37a786e45dba1dd01
stavanger_dict_scan_chains.txt 2922e895098930bb2e0c25806a0a473fa872277d00af25355ba6d6a02df20004
stavanger_dict_ss.lib          4d6fbb92551f8cefd7afa30137fa62bf3df93233c0106a91800f03a66091e247
stavanger_dict_ss.spef         5a4d7fb2e66d3dc42d76126752b5da473959ee62026f827587593c5d70d545c9
stavanger_dict_ff.lib          ca2808d03abbe6bd884cfe4ed35ec2380c356a6143ce00f2b5df61e1500bcd5a
stavanger_dict_ff.spef         5a4d7fb2e66d3dc42d76126752b5da473959ee62026f827587593c5d70d545c9
stavanger_dict_ss.insertion    1542b92235b909413be28d4af796a780303b390b9a59c2349c68f3b162ca5f13
stavanger_dict_ff.insertion    4ed4c66fd9db4f798893cd11ece585328f390ac52384f6af47dac911db504ba7
============================== ================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

The README lists them in full. The ones that matter most to integration:

* The SRAM timing and power views are typical only, so every slack through a macro
  and the macro power are estimates, and the macros in the GDS are empty cells.
* The timing views are in func mode only. A top must time them with a propagated
  clock.
* The abstract leaves M8 and M9 open, although the block's power mesh fills them,
  so a top must not route across the block on those layers.
* ``trst_n`` must be low at power-on until ``rst_n`` is released. The BIST SVF waits
  a fixed 1,600 TCK, which holds for a ``clk`` period of up to 0.990 ns.
* Key bank 4 leads its input registers by 11.6 ps at FF, under the planned 20 ps,
  and holds its inputs by repair buffers (+22.1 ps of hold slack at FF).
* Seven mutants of the sign-off draw survive, each with the reason it shows at no
  port.
