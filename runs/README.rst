Runs
====

Each row is a run that decided something. Figures are at the slow corner (SS,
0.63 V, 100 C) unless a column says otherwise. The SRAM Liberty is typical only,
so every slack through a macro is an estimate. Runs before the first landing were
made on working copies of the RTL; the commit column names the first commit that
holds the same RTL, or "pre" where the RTL was still being edited.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis
     - pre
     - 4
     - synthesis
     - 166,985
     - -282 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,904
   * - r01 first synthesis
     - pre
     - 2
     - synthesis
     - 98,738
     - -145 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,107
   * - r02 first placement
     - pre
     - 4
     - global route
     - 214,566 placed
     - -555
     - -1,394
     - 7.2 (placed, ideal clocks)
     - 19,521
     - not routed
     - 62,643 (synthesis)
   * - r03 first placement at LANES = 2
     - a7b248e
     - 2
     - global route
     - 93,496
     - -149 placed, -176 routed globally
     - -14.3 placed
     - -5.1 (ideal clocks)
     - 1,495
     - not routed
     - 53,746 (synthesis)
   * - r04 after the first timing round
     - 2cb21f0
     - 2
     - global route
     - 95,187
     - -74 placed, -102 routed globally
     - -0.95 placed
     - -5.2 (ideal clocks)
     - 195
     - not routed
     - 54,262 (synthesis)
   * - r05 after the second timing round
     - 060886d
     - 2
     - global route
     - 96,695
     - +6 placed, -64 routed globally
     - 0 placed, -0.09 routed globally
     - -5.6 (ideal clocks)
     - 170
     - not routed
     - 54,430 (synthesis)
   * - r06 first route
     - 53e5cb0
     - 2
     - final GDS
     - 122,595 placed
     - +13.7 routed, extracted (flow)
     - 0
     - +12.7
     - 1 edge at capacity
     - 4 (M4 spacing)
     - 58,932 cells, 66%
   * - r07 stack gap and mouth blockages
     - ae230db (pre)
     - 2
     - final GDS
     - 121,750 placed
     - +9.1 after the tree
     - 0
     - +14.9
     - 0
     - 0
     - 18,270 cells, 65.6%
   * - r08 supply pins of the macro clock buffers
     - ae230db
     - 2
     - final GDS
     - 121,695 placed
     - +34.4 routed (flow gate)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 18,270 cells, 65.6%
   * - r09 SLVT clock tree
     - pre
     - 2
     - final GDS
     - 122,000 placed
     - routed, not gated
     - 0
     - n/a
     - 0
     - 0
     - insertion 325 ps SS
   * - r10 SLVT tree and macro clock buffers
     - a8ae6f5
     - 2
     - final GDS
     - 122,412 placed
     - +22.6 routed (flow gate)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - insertion 321 ps SS; SLVT 4.0%
   * - r11 to r15 macro branch trials
     - pre
     - 2
     - clock tree; r13 final GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7 to 26 macros under 20 ps advance
   * - r16 repeated macro branches from the root
     - 6ff648c
     - 2
     - final GDS
     - 121,342
     - +24.3 routed (flow gate)
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - insertion 332.7 ps SS; 7 macros under 20 ps advance; SLVT 4.0%
   * - r17 bump straps on the bumps (sign-off layout)
     - fba95ed
     - 2
     - final GDS
     - 119,645
     - +22.7 routed (flow gate)
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - insertion 347.6 ps SS; 2 macros under 20 ps advance; SLVT 4.3%
   * - r18 parallel bump straps (IR trial, not adopted)
     - pre
     - 2
     - final GDS, IR check only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not checked
     - IR drop VDD 2.89%, VSS 3.72% (r17: 6.28%, 7.53%)
   * - r19 rebuild of r17 with the simplified clock script
     - 9f26b7f
     - 2
     - final GDS
     - 119,645
     - equal to r17
     - 0
     - equal to r17
     - 0
     - 0
     - clock tree, routed and final DEF identical to r17
   * - r20 interleaved M8 and M9 mesh, four threads
     - 9e267b6
     - 2
     - final GDS
     - 120,881 without fill, tap and decap
     - +13.2 routed (flow gate)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - IR drop VDD 1.48%, VSS 1.54% at 185.7 mW (run ir20); grid, routing and LVS of sign-off pass (run phys20)
   * - r21 port budgets read from clean ports after the tree
     - see record
     - 2
     - final GDS
     - 119,645
     - equal to r17
     - 0
     - equal to r17
     - 0
     - 0
     - constraints after the tree, routed and final DEF identical to r17
   * - r22 sign-off layout, clean clone, four threads
     - 06b076c
     - 2
     - final GDS, whole sign-off
     - 120,855
     - +31.0 (full4)
     - 0
     - +10.9 (FF, full4)
     - 0
     - 0
     - SIGNOFF PASS; clock report failed, key bank 4 lagged by 0.7 ps at FF
   * - r23 BUFx12f beside each macro clock pin (release 1.0 layout)
     - 27aaad2
     - 2
     - final GDS, whole sign-off with release bars
     - 120,642
     - +23.6 (full5)
     - 0
     - +11.5 (FF, full5)
     - 0
     - 0
     - SIGNOFF PASS (full5); IR 1.24% and 1.70%; least macro lead 11.6 ps, no lag; insertion 350.6 ps SS
   * - r24 router at its default seed, record run rec24
     - 03fe86f
     - 2
     - final GDS, whole sign-off with --record
     - 120,642
     - +25.6 (rec24)
     - 0
     - +11.8 (FF, rec24)
     - 0
     - 0
     - SIGNOFF PASS (rec24); router clean after its 10th iteration; clock tree DEF equal to r23's
   * - r24 release 1.0.1, make signoff in a clean clone
     - 053a82a
     - 2
     - final GDS, whole sign-off with release bars
     - 120,642
     - +25.6 (full6)
     - 0
     - +11.8 (FF, full6)
     - 0
     - 0
     - SIGNOFF PASS (full6), 29 passed, record compared with rec24; IR 1.24% and 1.70%; least macro lead 11.6 ps, no lag; insertion 350.2 ps SS
   * - r24 baseline before release 1.1 (measurement only)
     - 33555a0
     - 2
     - r24 and full6 measured: power split, hold classes, setup paths
     - 120,642
     - +25.6 (full6)
     - 0
     - +11.8 (FF, full6)
     - 0
     - 0
     - 3,540 hold buffers, 1,439 at stream inputs; logic power 45.2 mW at full insert load
   * - r25a clock gates from synthesis
     - pre
     - 2
     - final GDS, sign-off power and slack
     - 113,243
     - +36.1 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0
     - 4,661 hold buffers; 162.0 mW full insert (logic 37.6), 181.5 mW BIST; 938 lockups
   * - r25b r24 with the hold cells freed
     - pre
     - 2
     - routed
     - n/a
     - not judged
     - n/a
     - not judged
     - 0
     - n/a
     - 2,628 hold cells
   * - r25c to r25f hold margins before routing and routed repair
     - pre
     - 2
     - routed
     - n/a
     - +15.0 to +42.4 (routed extraction)
     - 0
     - +2.1 to +7.2 (routed extraction)
     - 0
     - n/a
     - 687 to 5,479 hold cells (run r25's record)
   * - r25 clock gates, hold cells, routed hold repair; record run rec25
     - 3368a74
     - 2
     - final GDS, whole sign-off with --record, stopped
     - 107,992
     - +38.9 (flow gate, routed extraction)
     - 0
     - +6.3 (FF, flow gate)
     - 0
     - 0
     - 1,673 hold cells; rec25: electrical fails (s_axis_tuser[0] unbuffered), IR errors (die 4 um lower)
   * - r26 outline of RTL freeze
     - pre
     - 2
     - final GDS
     - n/a
     - +19.8 (routed extraction)
     - 0
     - +6.2 (routed extraction)
     - 0
     - 0
     - 937 hold cells; port fault still in
   * - r27 port buffers kept; record run rec27
     - 9edefd8
     - 2
     - final GDS, whole sign-off with --record
     - 106,869
     - +30.3 (rec27)
     - 0
     - +5.4 (FF, rec27)
     - 0
     - 0
     - SIGNOFF PASS (rec27), 28 passed; 1,095 hold cells; 179.3 mW BIST, 160.6 mW full insert (logic 36.1); IR 1.18% and 1.23%; insertion 360.8 ps SS; least macro lead 31.5 ps
   * - r27 release 1.1, make signoff in a clean clone
     - 774f55f
     - 2
     - final GDS, whole sign-off with release bars
     - 106,869
     - +30.3 (full7)
     - 0
     - +5.4 (FF, full7)
     - 0
     - 0
     - SIGNOFF PASS (full7), 29 passed, record compared with rec27; same routed and final DEF as rec27; every project check passed
   * - r27 at 0.800 ns, before any change (b1250_timing)
     - a9bba5b
     - 2
     - sign-off timing of r27's layout at 0.800 ns
     - 106,869
     - -20.7 (SS)
     - -0.096
     - +5.4 (FF)
     - 0
     - 0
     - 12 endpoints miss: 6 stream inputs, 6 estimator paths; none through a macro
   * - r28 1.25 GHz grade on release 1.1's flow
     - a9bba5b
     - 2
     - global route (1 edge over)
     - n/a
     - -19.8 (global route, scan_en to a TAP clock gate)
     - n/a
     - n/a
     - 1
     - not routed
     - synthesis at 800 ps: 84,868 cells, +21 um2
   * - r29 scan_en five cycles into the TAP's clock gates (g29_slack; rec29 stopped)
     - 7861c03
     - 2
     - final GDS, sign-off timing; rec29 stopped after 21 checks passed
     - 108,258
     - +29.3 (SS, g29_slack)
     - 0
     - +6.0 (FF, g29_slack)
     - 0
     - 0
     - 743 hold cells; SLVT 7.8%; superseded by r33
   * - r31 1.175 GHz, hold cells barred from setup and design repair
     - 7861c03 and a change not kept
     - 2
     - final GDS
     - 110,152
     - +7.3 (routed extraction)
     - 0
     - +6.1 (routed extraction)
     - 0
     - 0
     - rejected: 2,097 hold cells against 675 in r30
   * - r32 1.25 GHz, hold cells barred from setup and design repair
     - 7861c03 and a change not kept
     - 2
     - final GDS
     - 110,274
     - +10.7 (routed extraction)
     - 0
     - +6.3 (routed extraction)
     - 0
     - 0
     - rejected: 951 hold cells against 743, setup -10 ps
   * - r33 1.25 GHz, routed hold margin 7 ps; record run rec33
     - b5ccd4d
     - 2
     - final GDS, whole sign-off with --record
     - 108,259
     - +29.3 (SS, rec33)
     - 0
     - +6.4 (FF, rec33)
     - 0
     - 0
     - SIGNOFF PASS (rec33), 28 passed; 744 hold cells; 189.4 mW BIST, 169.1 mW full insert (logic 37.8); IR 1.22% and 1.33%; insertion 360.1 ps SS; least macro lead 22.3 ps; SLVT 7.8%; 579 pins differ from r30's
   * - r30 1.175 GHz with the flow-mode constraint fix; record run rec30
     - c6565ad
     - 2
     - final GDS, whole sign-off with --record
     - 106,400
     - +49.1 (SS, rec30)
     - 0
     - +5.6 (FF, rec30)
     - 0
     - 0
     - SIGNOFF PASS (rec30), 28 passed; 675 hold cells; 178.9 mW BIST, 159.9 mW full insert (logic 35.5); IR 1.37% and 1.35%; insertion 355.7 ps SS; least macro lead 25.4 ps; CI 15 of 15 on its DEF
   * - r34 1.25 GHz with the pins of the 1.175 GHz grade; record run rec34
     - 756b115 (rec34 at 519d531)
     - 2
     - final GDS, whole sign-off with --record (a first record run was stopped after 11 checks)
     - 108,980
     - +32.4 (SS, rec34)
     - 0
     - +3.4 (FF, rec34)
     - 0
     - 0
     - SIGNOFF PASS (rec34), 28 passed; 1,045 hold cells (class table in the run record); 190.4 mW BIST; IR 1.34% and 1.64%; abstract equal to r30's (drop-in read-back)
   * - r30 release 1.2, 1.175 GHz, make signoff in a clean clone (full8)
     - a324fe6
     - 2
     - final GDS, whole sign-off with release bars
     - 106,400
     - +49.1 (full8)
     - 0
     - +5.6 (FF, full8)
     - 0
     - 0
     - SIGNOFF PASS (full8), 29 passed, record check 20 of 20 against rec30; same routed DEF as r30; every project check passed; 98 minutes
   * - r34 release 1.2, 1.25 GHz, make GRADE=1250 signoff in the same clone (full8g)
     - a324fe6
     - 2
     - final GDS, whole sign-off with release bars
     - 108,980
     - +32.4 (full8g)
     - 0
     - +3.4 (FF, full8g)
     - 0
     - 0
     - SIGNOFF PASS (full8g), 29 passed, record check 20 of 20 against rec34; same routed DEF as r34; every project check passed (169.7 mW full insert, logic 38.4; insertion 375.6 ps SS; least macro lead 22.1 ps); 114 minutes
   * - n01 narrow outline, arrangement east_channel (the plan's first)
     - 54dabe2
     - 2
     - routed (study)
     - not counted
     - -70.1 after the tree; +23.4 routed (flow)
     - n/a
     - n/a
     - 1,222 at first global route; 0 routed
     - 0
     - first-GR tightest 111%; insertion 389.4 ps routed; chosen arrangement
   * - n02 narrow, east_flush
     - 54dabe2
     - 2
     - routed (study)
     - not counted
     - +30.2 after the tree; +32.8 routed (flow)
     - n/a
     - n/a
     - 2,358 first GR; 0 routed
     - 0
     - insertion 395.6 ps routed
   * - n03 narrow, open_mouths
     - 54dabe2
     - 2
     - clock tree (study)
     - not counted
     - +1.7 after the tree
     - n/a
     - n/a
     - 6,043 first GR
     - not routed
     - replay column in front of the index channel
   * - n04 narrow, open_channels
     - 54dabe2
     - 2
     - clock tree (study)
     - not counted
     - +16.1 after the tree
     - n/a
     - n/a
     - 5,626 first GR
     - not routed
     - cells trapped between tier columns; M6 over the tier
   * - n05 narrow, key_mouths
     - 54dabe2
     - 2
     - routed (study)
     - not counted
     - +15.6 after the tree; +21.6 routed (flow)
     - n/a
     - n/a
     - 1,769 first GR; 0 routed
     - 0
     - route stage 13.9% of the die over 100%; insertion 393.0 ps
   * - n06 to n08 narrow, tree settings on n02, n05, n01
     - 54dabe2
     - 2
     - global route or routed (study)
     - not counted
     - +12.0 routed (flow), n08 without BUFx4
     - n/a
     - n/a
     - 1 to 4 edges left at the routing stage's global route in six of eight
     - 0 where routed
     - n08 without BUFx4: insertion 371.1 ps; table in the run record
   * - n09 narrow, n01 with n08's tree; record run recn09
     - 54dabe2
     - 2
     - final GDS, whole sign-off with --record
     - 106,516
     - +14.7 (SS, recn09)
     - 0
     - +5.4 (FF, recn09)
     - 0
     - 0
     - SIGNOFF FAIL (recn09): IR drop 3.10% and 3.30% at the macro taps beside the root on the north edge; 186.12 mW BIST; figures not kept
   * - n10 and n11 narrow, macro taps down the trunk
     - n10 not committed (replaced); n11 0202fa5 with MACRO_TAPS=bump_row, no corridor, setup margin 0
     - 2
     - global route (study)
     - not counted
     - n/a
     - n/a
     - n/a
     - 1 and 2 edges left at the routing stage
     - not routed
     - taps at the trunk's end, and at the first VSS bump row
   * - n12 narrow, 5.4 and 10.8 um corridor under the north row, setup repaired to +20 ps
     - 0202fa5 with MACRO_TAPS=bump_row
     - 2
     - routed (study)
     - not counted
     - +42.7 and +21.4 routed (flow)
     - n/a
     - +6.7 and +7.7 (flow)
     - 0
     - 0
     - insertion 399.2 and 390.4 ps
   * - n13 narrow, 5.4 um corridor, +20 ps setup repair, taps spread beside the root
     - 0202fa5
     - 2
     - routed (study)
     - not counted
     - +37.5 routed (flow)
     - n/a
     - +6.5 (flow)
     - 0
     - 0
     - insertion 395.8 ps; least macro lead 52.5 ps
   * - n14 to n16 narrow, n13 with one change each (no corridor and no setup margin; no corridor; BUFx24 root)
     - 0202fa5 with the setting on the command line
     - 2
     - global route or routed (study)
     - not counted
     - +18.2 (n15) and +44.2 (n16) routed (flow)
     - n/a
     - +6.1 and +6.0 (flow)
     - n14: 2 edges left; n15, n16: 0
     - 0 where routed
     - insertion 392.3 and 390.5 ps; n16 rebuilt in build/narrow at 9f0cb75, record run recn16: SIGNOFF PASS, 28 passed, setup +46.1 ps, hold +2.7 ps, IR 1.42%, 187.38 mW BIST (over 185.9 mW); figures not kept
   * - n17 narrow, n16 with the macro taps behind one BUFx24 driver beside the root
     - 45a097d with MACRO_TAPS=driver
     - 2
     - routed (study)
     - not counted
     - +58.3 routed (flow)
     - n/a
     - +6.2 (flow)
     - 0
     - 0
     - insertion 364.8 ps; heap 3's clock lags its input registers by 0.1 ps at FF
   * - n18 narrow, n17 with the south row's nine macros tapping the root net (MACRO_TAP_DIRECT_UM = 250)
     - 8744aa8 (the derivative's settings)
     - 2
     - routed (study)
     - not counted
     - +50.2 routed (flow)
     - n/a
     - +6.0 (flow)
     - 0
     - 0
     - insertion 373.6 ps; least macro lead 36.0 ps, none lagging; 187.52 mW BIST (pending), 39.08 mW logic at full insert; IR not known
   * - r35 1.175 GHz on the RTL of 9d53528 (abort report), released flow
     - 9d53528
     - 2
     - routed (flow gate)
     - not counted
     - +26.4 (flow)
     - n/a
     - +5.1 (flow)
     - 0
     - 0
     - superseded by r37 before any sign-off run
   * - r36 1.25 GHz on the RTL of 9d53528, released flow
     - 9d53528
     - 2
     - global route, then routed after the route check fix
     - not counted
     - -1.0 (flow); -0.4 (SS, sign-off slack only)
     - n/a
     - +7.5 (flow)
     - 4 edges read from a stale report; 0 after the fix
     - 0
     - stream input end behind two hold cells, which the routed repair read at +5.0 ps
   * - r37 1.175 GHz, routed repair on re-read port budgets aiming at +20 ps; record run rec37
     - e888e5b
     - 2
     - final GDS, sign-off checks with figures, with --record
     - 107,949
     - +43.0 (SS, rec37)
     - 0
     - +5.2 (FF, rec37)
     - 0
     - 0
     - rec37 PARTIAL, 9 of 9 checks passed; 1,669 hold cells; 181.7 mW BIST; insertion 370.0 ps SS; least macro lead 22.5 ps
   * - r38 1.25 GHz, routed repair aiming at +10 ps; record run rec38
     - e888e5b
     - 2
     - final GDS, sign-off checks with figures, with --record
     - 107,649
     - +21.6 (SS, rec38)
     - 0
     - +6.1 (FF, rec38)
     - 0
     - 0
     - rec38 PARTIAL, 9 of 9 checks passed; 1,467 hold cells (653 on stream inputs, +24.9 ps setup behind them); 191.7 mW BIST; insertion 367.6 ps SS; least macro lead 25.0 ps
   * - r37 release 1.2.1, 1.175 GHz, make signoff in a clean clone (full9)
     - 3a9d8df
     - 2
     - final GDS, whole sign-off with release bars
     - 107,949
     - +43.0 (full9)
     - 0
     - +5.2 (FF, full9)
     - 0
     - 0
     - SIGNOFF PASS (full9), 29 passed, record check 20 of 20 against rec37; same routed DEF as r37; every project check of make signoff passed (160.3 mW full insert, logic 35.8; insertion 370.0 ps SS); 131 minutes; make handoff failed one timing-view read-back (s_axis_tvalid hold at FF, the check's reference)
   * - r38 release 1.2.1, 1.25 GHz, make GRADE=1250 signoff in the same clone (full9g)
     - 3a9d8df
     - 2
     - final GDS, whole sign-off with release bars
     - 107,649
     - not read
     - 0
     - not read
     - 0
     - 0
     - did not end: the session ended while it ran, after its drc and mutants groups had passed; no hand-off
   * - r39 1.175 GHz with release 1.2's pins from flow/pins.tcl (both grades now)
     - 7fbc236
     - 2
     - routed (flow gate)
     - not counted
     - +32.8 (flow)
     - n/a
     - +6.1 (flow)
     - 0
     - 0
     - 817 hold cells; pin check passed
   * - r39 1.175 GHz, record run rec39 (placement, slack, power, routing)
     - 0dce869
     - 2
     - final GDS, sign-off checks with figures, with --record
     - 107,967
     - +38.3 (SS, rec39)
     - 0
     - +5.1 (FF, rec39)
     - 0
     - 0
     - rec39 PARTIAL, 4 of 4 checks passed; the flow at 0dce869 rebuilt r39's routed DEF byte for byte; 17,488 um2 of cells; 183.0 mW BIST
   * - r39 release 1.2.1, 1.175 GHz, make signoff in a clean clone (full10)
     - 3164d51
     - 2
     - final GDS, whole sign-off with release bars
     - 107,967
     - +38.3 (full10)
     - 0
     - +5.1 (FF, full10)
     - 0
     - 0
     - SIGNOFF PASS (full10), 29 passed, record 20 of 20; every project check of make signoff passed (161.0 mW full insert, logic 36.5; insertion 362.3 ps SS; least macro lead 41.0 ps); 135 minutes; make handoff: every read-back passed, abstract equal to release 1.2's
   * - r38 release 1.2.1, 1.25 GHz, make GRADE=1250 signoff in the same clone (full10g)
     - 3164d51
     - 2
     - final GDS, whole sign-off with release bars
     - 107,649
     - +21.6 (full10g)
     - 0
     - +6.1 (FF, full10g)
     - 0
     - 0
     - SIGNOFF FAIL (full10g), 28 passed, failed: electrical (wire32607/Y slew 354 ps at SS, limit 320 ps); project checks passed; 119 minutes; make GRADE=1250 handoff: every read-back passed
   * - r38 ECO prototype (flow/eco/r38_slew.tcl), in scratch
     - c72a706
     - 2
     - routed database with two repeaters upsized (not merged, not signed off)
     - not counted
     - not compared
     - n/a
     - not compared
     - 0
     - 0
     - slew misses on the flow gate's extraction 2 before, 0 after; router violations 0
   * - r40 1.25 GHz, r38's flow with the slew ECO stage (flow/eco_slew.tcl)
     - ab925ba
     - 2
     - final GDS, flow gate
     - 107,649
     - +19.1 (flow gate, SS)
     - 0
     - +7.5 (FF, flow gate)
     - 0
     - 0
     - wire32607 and rebuffer27531 BUFx3 to BUFx4; slew misses on the gate's extraction 2 before, 0 after; 4 nets routed again, 0 router violations; flow gate 0 failures
   * - r40 release 1.2.1, 1.25 GHz, make GRADE=1250 signoff in a clean clone (full11g)
     - b2d7689
     - 2
     - final GDS, whole sign-off with release bars
     - 107,649
     - +21.2 (full11g)
     - 0
     - +6.1 (FF, full11g)
     - 0
     - 0
     - SIGNOFF PASS (full11g), 29 passed, record 20 of 20; every project check of make GRADE=1250 signoff passed (169.0 mW full insert, logic 37.6; insertion 367.6 ps SS; least macro lead 24.8 ps); worst slew at SS 293.9 ps; 178 minutes; make GRADE=1250 handoff: every read-back passed, abstract equal to the 1.175 GHz grade's; record run rec40 (--only slack) then wrote r40's slack rows of signoff.csv

Records
-------

* ``r01_first_synthesis.rst``: the cell count that set ``LANES``.
* ``r02_first_placement.rst``: the first full-size placement and global route.
* ``r03_lanes2_placement.rst``: placement at two lanes and the paths behind its misses.
* ``r04_r05_timing_rounds.rst``: two rounds of RTL fixes from the placed paths.
* ``r06_r08_first_routes.rst``: clock tree, the first routes and what each fixed.
* ``r09_r10_clock_tree.rst``: an SLVT clock tree for the insertion target, and what it cost the macro advance.
* ``r11_r16_macro_clock.rst``: repeated macro clock branches from the root, and the trials before them.
* ``r17_signoff.rst``: the whole sign-off runs, what they found, the power workload and the layout they judged.
* ``r20_power_grid.rst``: macro power counted once, the drop per layer of r17, and the interleaved M8 and M9 mesh.
* ``r21_port_budgets.rst``: port budgets read again after the tree, and the reference register that the flow gate counts from.
* ``r22_r23_signoff.rst``: the sign-off layouts, the macro clock lag of r22 and its fix, and the release run full5.
* ``r24_router_seed.rst``: the router's seed, the short it stood in for, and the default-seed layout r24.
* ``r24_release.rst``: release 1.0.1, its uninterrupted ``make signoff`` (run full6), CI and hand-off.
* ``r24_baseline.rst``: r24 measured before release 1.1: power by group and unit, hold buffers by class, setup paths through hold buffers.
* ``r25_hold_repair.rst``: clock gates from synthesis, the repair margins, hold cells and the hold repair on the routed design.
* ``r27_release.rst``: the record run of r25, the frozen outline and port buffers of r26 and r27, and release 1.1.
* ``r27_grade_baseline.rst``: r27 timed at 0.800 ns before any change for the 1.25 GHz grade: failing paths by class, the worst paths split, the area budget.
* ``r28_r34_speed_grade.rst``: the 1.25 GHz grade's runs, the constraint fix of both grades, the hold cells barred and taken back, the grade's routed hold margin and its pins taken from the 1.175 GHz grade.
* ``r35_r38_abort_fix.rst``: "Runs r35 to r38", both grades on the RTL of ``9d53528``, the routed repair's port budgets and setup margin, the stale congestion report, the slew ECO stage (r40), release 1.2.1.
* ``lanes_probe.rst``: "The bench at LANES = 3 and 4", the input stage's rate at the sizes the block is not built at.
* ``n01_n09_narrow_outline.rst``: "Runs n01 to n18", the narrow derivative: its outline, the study of five macro arrangements, the clock tree for the taller die, the record runs recn09 and recn16 and the runs between and after them.

Pictures of r06, r16, r17, r23, r24, r25, r27, r29, r30, r34, r37, r38, r39 (routed, before fill), r40, n01 to n05 (placement congestion), n09 and n18 are in ``pictures/``; the README's picture is r39, the newest layout of the 1.175 GHz grade.
