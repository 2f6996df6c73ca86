r03: placement at two lanes
===========================

The design at ``LANES = 2`` synthesized to 93,496 cells and placed on a core of
319.4 x 278.6 um at 63.0% (aspect 1.15), with 22,058 scan flops in 16 chains of
1,378 to 1,379 and 257 lockup latches. The band's congestion fell from 19,521 to
1,495 overflowing tiles at the first global route, most of them on M4 (604) and M6
(546) where the lane buses run east. SLVT cells were 10.7% of the placed cells.

Placed timing at SS missed by 149 ps, with 346 failing endpoints:

====================================== ========= ==========================================
endpoints                              worst     cause
====================================== ========= ==========================================
macro ``wd_in``, ``we_in`` (150)       -149 ps   one BIST write-polarity register drove
                                                 3,712 XORs across the die
``write_data`` scan enables (80)       -79 ps    ``scan_en`` timed at one mission cycle in
                                                 the layout flow's own mode
``u_probe.u_arbiter`` (40)             -108 ps   half-beat select (fanout 87) and the
                                                 hash in front of the arbiter registers
``u_probe.u_compare`` (23)             -72 ps    64-bit match and way select in one stage
``u_page.u_encoder`` (3)               -84 ps    32-way run scan as one AO chain
wrapper ``bist_fail`` (10)             -84 ps    256-bit compare and OR in one stage
====================================== ========= ==========================================

Each became an RTL or constraint change of the next round (r04).
