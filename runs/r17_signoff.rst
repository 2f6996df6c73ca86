r17 and the whole sign-off runs
===============================

The first whole sign-off run on r16 (full2) passed most checks and found three
faults of the project, none of them in the RTL:

- ``ir`` stopped with an error: ``power.sources: ['M9', 24.2, 19.0] lies on no
  wire of VDD``. The grid generator had put VSS on the first M8 and M9 bump
  strap, so VSS ran under the VDD bumps, and it takes ``-offset`` as the strap's
  centre line, which left every strap 0.8 um off its bump. ``flow/pdn.tcl`` now
  starts both layers with VDD and centres them on the bumps, and the sources
  sit on the bump centres.
- ``gatesim`` failed the three BIST fault runs on both netlists (18 of 24):
  ``BIST status done 1 pass 1 macro 0 address 0``. The sign-off simulation
  flattens the netlist and names the macros ``u_u_probe.gen_bank[3]...``, so
  the fault setting of the SRAM models matched no instance. The models now
  take an underscore before the path as a name boundary. On the full2 final
  netlist the three runs then inject their faults and pass.
- ``electrical`` passed, where the run on r08 had failed the clock slew limit
  at a macro clock buffer (527 ps). The repeated macro branches of r16 fixed it.

Run full2 was stopped after 57 minutes, once the layout had to be rebuilt for
the grid; its DRC windows, mutants and timing audits had not ended.

r17 is the r16 flow with the corrected bump straps, built with ``make final
THREADS=6`` (r16 used 8 threads). Synthesis gave the same netlist. Placement
and the tree came out differently, with a later register tree, so fewer macros
miss their clock advance.

==================================== ============ ============
figure                               r16          r17
==================================== ============ ============
cells, final                         121,342      119,645
SLVT share                           4.0%         4.3%
utilization, routed                  65.2%        65.0%
register insertion SS                275.5-332.7  294.8-347.6
register skew FF                     42.9 ps      32.6 ps
macros under 20 ps advance (FF)      7            2
least advance (FF)                   -17.2 ps     3.6 ps
setup at route, flow gate (SS)       +24.3 ps     +22.7 ps
hold at route, flow gate (FF)        +15.0 ps     +14.5 ps
==================================== ============ ============

Power workload
--------------

Both candidate workloads were run through the sign-off power check on r16
(``--only power``, run pw1), with the default supply and corner:

=================== =========== ============ =========== ==========
workload            total (mW)  macros (mW)  logic (mW)  window
=================== =========== ============ =========== ==========
parallel BIST       260.0       204.7        55.3        51.2 us
full insert load    243.9       199.1        44.8        2.2 us
=================== =========== ============ =========== ==========

The BIST run draws more and is the ``[power]`` workload of the sign-off
configuration. The macros' figures come from their Liberty only, so both
totals are estimates.

Pictures
--------

``pictures/r17_final_layout.png`` is the routed layout (signal layers M2 to
M7), and ``pictures/r17_placement_congestion.png`` marks in red the 357 gcell
edges at or over capacity in the global route after placement, at the mouths
of the key channels as in r16. The global route after the tree left one edge
over, and a second route of the whole design left none. The detailed router
reports no violation.

Sign-off run full3
------------------

The whole run on r17 (commit ``fba95ed``, ``signoff run -j 8 --record``) took
89 minutes. It passed 27 checks and failed one::

    FAIL  ir           0 of 2 items passed, 2784 s
            fail drop/VDD: 6.2787 % (at most 2.4), 44 mV at u_page.u_index.gen_macro[1].u_sram.u_macro (310.076, 142.464)
            fail drop/VSS: 7.5281 % (at most 2.4), 52.7 mV at clkbuf_macro_24 (118.611, 1.62)
    PASS  gatesim      24 of 24 items passed, 2041 s
    PASS  slack        120 of 120 items passed, 2552 s
    PASS  drc          3 of 3 items passed, 3970 s
    PASS  mutants      2 of 2 items passed, 4109 s
    SIGNOFF FAIL stavanger_dict (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +35.6 ps and hold +11.5 ps over five modes and three corners.
Coverage is 99.4% of lines and 96.8% of branches. ``runs/signoff.csv`` holds the
run's figures, as the sign-off command wrote them with ``--record``.

The IR drop, binned by 25 um from the ``ir`` check's voltage tables, is 16 to
25 mV in the band and 30 to 53 mV in the macro rows on VSS, and 9 to 44 mV on
VDD, worst towards the east edge. Even under a bump it is 15 to 20 mV, so the
drop is spread over the whole stack and not only over the 1.6 um M8 and M9
straps. The load is 2.8 W/mm2, with 205 mW in the macros by their Liberty,
against the 163 to 173 mW of the plan's grid estimate.

Run r18 tried wider bump straps. The tech LEF allows at most 2 um on M8 and M9
(the grid generator refused 8 um; "Tools", section "Log excerpts", item "r17
grid"), so three 2 um straps 3 um apart went under each bump row and column,
with M7 straps at twice the density. The grid generator left out the middle
strap of each three, and the source points on the bump centres then lay on no
wire. A second IR run (ir18b) put two source points on the outer straps, 3 um
either side of each bump centre and still under its 16 um pad::

    fail drop/VDD: 2.8866 % (at most 2.4), 20.2 mV at u_page.u_index.gen_macro[1].u_sram.u_macro (310.076, 142.464)
    fail drop/VSS: 3.7193 % (at most 2.4), 26 mV at clkbuf_macro_24 (118.557, 2.16)

The drop fell by more than half on both rails but still misses. r18 was judged
by the IR check alone (no DRC, timing or other check was run on it), so it is
not adopted. The next attempt keeps the parallel straps with a spacing that the
grid generator accepts, and adds metal below M8 where the worst points lie (the
east edge for VDD, the south row for VSS).

Rebuild r19
-----------

r19 rebuilt r17 from commit ``9f26b7f``, whose clock script finds the branch
root from the clock port alone instead of walking every ungated tree net, with
``make final THREADS=6``. The clock tree, routed and final DEF equal r17's line
for line, so the sign-off figures of full3 hold for the committed flow.
