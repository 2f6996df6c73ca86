r11 to r16: macro clock branches
================================

The first whole sign-off run (on r08) failed the clock slew limit at the input
of a macro clock buffer (``clkbuf_macro_21/A``, 527 ps against 320), and r10
left ten macros leading their input registers by less than the 20 ps of
finding R11. Both had one cause. Every macro branch was tapped near the root of
the register tree, because no lower tap arrived early enough, and then ran
unbuffered over the channels to macros up to 250 um away. These runs rebuilt
only the clock tree and what follows it, from the same placement (commit
``47a4713`` for the RTL and bench, 8 threads).

- r11 added ``repair_clock_nets -max_wire_length 60`` after the branches were
  built. Its repeaters were small and went on the register tree as well, and
  every macro then trailed its registers by 11 to 120 ps at FF. Stopped after
  the tree.
- r12 chose for each macro the nearest tap that was early enough by a
  distance estimate, with a BUFx12 feeder and one repeater on branches over
  100 um. The taps were still far away (leaf nets of the few ungated branches),
  and moving a tap up the tree each round made the far branches longer. 19
  macros were under 20 ps after the rounds. Stopped after the tree.
- r13 gave every macro its own branch from the root net (``clknet_0_clk``,
  15 ps at FF): a BUFx12 feeder beside the root buffer, a BUFx12 repeater every
  70 um and the BUFx4 beside the pin. Nineteen macros lead by 30 to 69 ps, and
  the seven farthest from the root, in the south row, by less than 20 ps.
- r14 and r15 tapped the south branches from trunk nets nearer the south row,
  by the arrival at the tap plus 0.4 to 0.45 ps an um. They arrived no earlier,
  and in r15 the extra loads on the root net made the register tree up to
  25 ps later at FF. Both stopped after the tree.
- r16 is r13 again from the committed script, and is the layout of the
  sign-off run.

Lines from the clock report of r16 (extracted, FF)::

    func FF: 23307 registers from 175.8 to 218.7 ps (skew 42.9 ps), macro clock pins up to 201.1 ps
    func FF: u_probe.gen_bank[4].u_bank.u_key.u_macro clock 201.1 ps, input registers from 184.0 ps, advance -17.2 ps
    func FF: u_page.u_heap.gen_macro[0].u_sram.u_macro clock 115.5 ps, input registers from 181.1 ps, advance 65.6 ps

=================================== ============ ============
figure                              r10          r16
=================================== ============ ============
register insertion SS               266.0-320.6  275.5-332.7
register skew SS                    54.6 ps      57.2 ps
macro clock pins SS, latest         334.5 ps     305.5 ps
macros under 20 ps advance (FF)     10           7
least advance (FF)                  -66.7 ps     -17.2 ps
setup at route, flow gate (SS)      +22.6 ps     +24.3 ps
hold at route, flow gate (FF)       +3.8 ps      +15.0 ps
=================================== ============ ============

The seven macros that still miss are key banks 4 and 5 (index bank 5 too) and
the four replay macros, 300 to 425 um of channel from the root. A repeated
branch costs about 0.42 ps an um at FF on M5, so none of them can be reached
before the registers of the south row, which the register tree clocks at 184
to 191 ps. A root nearer the middle of the die, or macros of the south row
clocked from a trunk of their own that the register tree also uses, are the
next steps. The miss stays in ``signoff/pending``. Hold at those macro inputs is
met by repair buffers, and the sign-off run judges it.

Pictures of r16 are ``pictures/r16_final_layout.png`` (signal layers M2 to M7)
and ``pictures/r16_placement_congestion.png``, which marks in red the 332 gcell
edges at or over capacity in the global route after placement. They sit
at the mouths of the key channels and along the channels west of the middle.
In the global route after the tree no gcell edge is over its capacity (two
are over the adjusted capacity, with free tracks), and the detailed router
reports no violation.
