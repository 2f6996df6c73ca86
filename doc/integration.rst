Integration notes
=================

STAVANGER-DICT is handed to chip integration as one hard block. ``make handoff``
builds its views from the routed database of the flow and the parasitics of the
whole sign-off run on it, and writes them into ``build/handoff``. It never starts
the flow. ``FLOW_RESULTS`` and ``SIGNOFF_RUN`` (default ``build/signoff/full``)
name its inputs, and a missing input stops it with the file's name.

Views
-----

============================================ ==============================================
file                                         contents
============================================ ==============================================
``stavanger_dict.gds``                       routed layout with the cell layouts merged
``stavanger_dict.lef``                       abstract: outline, signal pins, VDD and VSS as
                                             their whole M8 and M9 mesh, M1 to M7 obstructed
``stavanger_dict.v``                         netlist without fill, decap and tap cells
``stavanger_dict.phys.v``                    netlist with every cell and the supply
                                             connections
``stavanger_dict_MODE_CORNER.lib``           timing views for ``func``, ``shift`` and
                                             ``capture`` at ``ss`` (0.63 V, 100 C) and ``ff``
``stavanger_dict_MODE_CORNER.insertion``     clock insertion at the budgets' reference
                                             register, beside each view
``stavanger_dict_ss.spef``, ``_ff.spef``     parasitics of the sign-off run
``stavanger_dict_MODE_CORNER.sdc``           each of the five modes at ``ss`` and ``ff``, as
                                             sign-off reads it
``stavanger_dict_scan_chains.txt``           order of the 16 scan chains
``SHA256SUMS``                               checksums of the files above
============================================ ==============================================

The ASAP7 SRAM models have no layout, so the 26 macro cells in the GDS are empty.
Both SPEF files hold the same values, because the kit has one set of extraction
rules. The func, bist and tap SDC files of one corner are the same, since those
modes differ only in the registers that they are meant for, so the func views
serve bist and tap as well. Each view was written in a session of its own, from
its mode's constraints at one corner, so that no other corner's delays reach it.
A view carries no clock period, so the top applies the mode's clock itself (5 ns
in shift).

Speed grades
------------

The block comes in two grades, built from one checkout: 1.175 GHz (the
default) and 1.25 GHz (``make GRADE=1250 signoff`` and ``make GRADE=1250
handoff``, whose views go to ``build/g1250/handoff``). Both have the same
RTL, the same outline, the same pins (name, layer and shape) and the same M8
and M9 supply straps, so either abstract drops into one slot and the top's
grid, bumps and pin routes do not change. The grade's hand-off read-back
compares its abstract with the 1.175 GHz grade's and fails on any difference
in outline, pins or straps. Both grades place their pins from
``flow/pins.tcl``, release 1.2's pins, so the two agree by construction as
well.

What differs between the grades:

* ``clk`` runs at 0.800 ns in ``func``, ``capture``, ``bist`` and ``tap``
  (0.851 ns in the 1.175 GHz grade). Shift stays at 5 ns and ``tck`` at
  20 ns, and the stream budgets are the same in picoseconds (340 and 425 ps).
  The top applies the grade's period to the views, and the SDC files of each
  grade's hand-off carry its own period.
* Each grade has its own layout, so the netlists, GDS, SPEF, timing views,
  insertion delays and the order of the scan chains differ. The chain count,
  the chain lengths within 1%, the scan ports and the TAP protocol are the
  same, and the BIST SVF serves both, because its fixed wait of 1,600 TCK
  covers the run at either period.
* Power rises with the clock. The macros are counted at 7.45, 4.26 and
  2.66 mW in the 1.25 GHz grade, against 7, 4 and 2.5 mW.

The locked netlist benches fix ``clk`` at 1.175 GHz. The scan, four-state and
SVF simulations of the 1.25 GHz grade run its netlist with that clock. They
are zero-delay, so the grade's period is not simulated there.

Narrow derivative (release 1.3, in progress)
--------------------------------------------

A derivative of the 1.175 GHz grade for a narrower slot along the clock spine
builds from the same checkout (``make OUTLINE=narrow signoff`` and ``make
OUTLINE=narrow handoff``, views in ``build/narrow/handoff``). It is not
signed off yet, and the figures below are those of its layouts so far (run
record "Runs n01 to n18").

* Slot. The die is 265.95 x 339.12 um (90,189 um2), taller than wide. Slices
  stand at a 300 um pitch, a multiple of the 50 um bump pitch, so that every
  origin sits on a VSS bump site: eight slices in 2,370 um with 34 um between
  them, against 2,771.5 um at the base's 350 um pitch. At any pitch that is
  no multiple of 50 um the supply pins miss their pads: at 266 um, 1,085 of
  the 1,736 placements of its 217 segments in eight slots (slot read-back on
  the abstract of layout n13).
* Bumps and supply pins. The bump grid is the base's. 35 VDD pads overlap the
  die (42 on the base), and the supply pins are 105 VDD and 112 VSS strap
  segments under the pads (114 and 114 on the base). The abstract's supply
  pins are, as on the base, the whole M8 and M9 mesh.
* Pins. The sides and layers are the base's (stream inputs west, outputs
  east, both within the band's height on M4 and M6, test pins south, ``clk``
  on M7 and ``rst_n`` and ``tck`` on the north edge), but their positions are
  the derivative's own: ``clk`` stands at x = 115.28 um over the index
  channel. The derivative's abstract is read back against its own layout,
  never against the base's.
* Views. The same files as the base's, from the derivative's own layout and
  sign-off run.

Using the views
---------------

Signals may reach the block only at its pins. The VDD and VSS pins of the
abstract are every M8 and M9 strap of the block's mesh, so the top's grid may
connect to the block on any strap of its own rail, and a top strap of the other
rail over the block shows as a short in the top's checks. We chose pins over an
obstruction of M8 and M9 because the mesh leaves no free track there. The straps
are 2 um wide, and a rail repeats every 7.143 um with the other rail halfway
between, so neighbouring straps are 1.57 um apart. A wire that runs along a strap
for more than 1.8 um must keep 1 um from it on these layers, so no wire of the top
fits between two straps, and an obstruction would close no more than the straps
already do. As pins, the straps also tell the top which rail lies where, which an
obstruction does not. The bumps must still sit on the grid given in "Supply and
power" below, because the IR figures assume current fed there.

The timing views hold the block's clock tree in their arcs, with the clock port as
the reference. The top must time them with a propagated clock. With an ideal clock
the timer takes the shortest tree path off the capture edge, and the setup slack of
``s_axis_tvalid`` at SS then reads about 170 ps too low.

The port budgets of the specification count from the clock arrival at one register
near the mean of the tree (named in each SDC by ``-reference_pin``), and that
register differs between the corners and, at FF, between shift and the other
modes. The ``.insertion`` file beside each view names the mode, the corner and the
register, and gives its late and early arrival from the clock port. An input budget
is moved onto the clock port by adding that arrival, and an output budget by taking
it off. Every port delay of the top is then against the clock at the block's
``clk`` pin.

The views were written without the port drivers of the SDC, because the view
writer would count the clock port's driver into every arc. The view writer leaves out
path exceptions with ``-to`` or ``-through``, so paths under the crossing bounds
between ``clk`` and ``tck`` can read tighter than at sign-off.

Each line of the chain file gives the chain, its position, the element (a scan flop
or a ``DLLx1`` lockup latch), its instance, its clock net and the number of
inversions from the chain's ``scan_in`` to its data input. Every chain inverts at
each flop, because the ASAP7 scan flop has only QN.

Clocks
------

============ ============== ======================== =====================================
clock        period         modes                    pin
============ ============== ======================== =====================================
``clk``      0.851 ns       func, bist, tap, capture north edge, M7, from the shared spine
``clk``      5 ns           shift (200 MHz)          the same pin
``tck``      20 ns          all (50 MHz)             north edge, M5, asynchronous to ``clk``
============ ============== ======================== =====================================

The block's clock tree adds the delays below to the clock at its ``clk`` pin. They
come from the project's clock report of layout r27 in ``make signoff``, with
extracted parasitics and the clock pin driven by a ``BUFx4_ASAP7_75t_R`` as in the
constraints. The func and bist modes give the same figures, because they hold the
same case values.

========================== ===================== ===================== ==============
``clk`` insertion, r27     SS, 0.63 V, 100 C     FF                    limit
========================== ===================== ===================== ==============
register clock pins        308.2 to 360.8 ps     193.9 to 233.1 ps     380 ps at SS
register skew              52.6 ps               39.2 ps
macro clock pins, latest   266.6 ps              177.6 ps              380 ps at SS
========================== ===================== ===================== ==============

The report counts 23,962 registers, the 915 lockup latches included. The latest
register at SS lies 19.2 ps under the 380 ps to which the slices on the shared spine
are matched. Of the registers, 18,891 sit behind the 527 clock gates. The port budgets do not count from the pin but from one register near
the mean of the tree, and the ``.insertion`` file of each view gives its arrival.

Resets
------

========== ===================== ====================================== ==================
reset      minimum low           synchronization                        clock that runs
========== ===================== ====================================== ==================
``rst_n``  4 ``clk`` cycles      assertion and release, ``reset_sync``, ``clk``
           (3.4 ns)              two stages on ``clk``
``trst_n`` 1 ``tck`` cycle       asserted asynchronously, released      ``tck``
           (20 ns)               through ``sync_2ff`` on ``tck``
========== ===================== ====================================== ==================

The chip must bring the block up in this order:

* With the supplies up, hold ``rst_n`` and ``trst_n`` low, run ``clk`` and ``tck``,
  and hold ``scan_en`` and ``test_mode`` low.
* Release ``rst_n`` after at least 4 ``clk`` cycles.
* Release ``trst_n`` no earlier than ``rst_n``. The BIST start level in the TAP is
  unknown until the TAP is reset, and the engine acts on it from 4 ``clk`` cycles
  after the internal reset ends (at the second ``clk`` edge that samples ``rst_n``
  high), so an unreset TAP can start a run. Where ``trst_n``
  is tied high, the TAP must be taken to Test-Logic-Reset by ``tms`` before
  ``rst_n`` is released.
* ``s_axis_tready`` stays low while the table is swept, so the first beat can
  transfer on the 259th ``clk`` edge after the first edge that samples ``rst_n`` high.
* The TAP stays in Test-Logic-Reset on the first two rising edges of ``tck`` after
  ``trst_n`` rises, and follows ``tms`` from the third.

Later, ``rst_n`` may be asserted at any time. It drops the open chunk, any packet
in progress and the configuration, so the upstream must send the chunk again. It
clears the BIST done flag and leaves the TAP and the BIST result fields as they
are. ``trst_n`` alone changes nothing on ``clk``. The interface specification,
section "Resets", gives the rest. Sign-off bounds the path from the ``rst_n`` pin to its synchronizer to 851 ps and
checks no hold on it, so the top needs no timing relation between ``rst_n`` and
``clk``.

Port budgets
------------

Sign-off drove every input with a ``BUFx4_ASAP7_75t_R`` and loaded every output
with 10 fF. The timing views leave the driver out, so the top applies its own, and
a weaker driver or a larger load than these is not covered by the sign-off slacks.

A budget is the part of the cycle that lies outside the block, counted from the
clock at the reference register of the corner. An input may arrive at its pin up to
the maximum after that edge, and the top may spend up to the maximum between an
output pin and the next edge. The minimum of 0 ps means that an input
must hold until the edge at the reference register, and that an output changes no
earlier than that edge.

============================================= ====== ============== ======== =========
ports                                         dir    max (ps)       min (ps) clock
============================================= ====== ============== ======== =========
``s_axis_*`` but ``s_axis_tready``            in     340            0        ``clk``
``s_axis_tready``                             out    340            0        ``clk``
``m_axis_*`` but ``m_axis_tready``            out    425            0        ``clk``
``m_axis_tready``                             in     425            0        ``clk``
``scan_en``, ``test_mode``, ``scan_in[15:0]`` in     340.4, shift   0        ``clk``
                                                     2,000
``scan_out[15:0]``                            out    340.4, shift   0        ``clk``
                                                     2,000
``tms``, ``tdi``, ``trst_n``                  in     8,000          0        ``tck``
``tdo``                                       out    8,000          0        ``tck``
``rst_n``                                     in     851 to the     none     ``clk``
                                                     synchronizer
============================================= ====== ============== ======== =========

The stream budgets are the specification's (the assembler is farther away than the
shredder). Test pins get 40% of their clock's period. The paths between ``clk`` and
``tck`` are bounded to 851 ps and carry no hold check.

Minimum delays of the stream ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream inputs come over the shared spine from registers of a neighbouring
slice, clocked by the same spine. At FF, the earliest that such an input can
change at our pin, counted from the clock at our reference register, is the
least clock-to-output of the launching register, plus the least wire between
the slices, less the time by which the launching register may be clocked ahead
of our reference.

* The fastest rising-edge flop of the kit, ``DFFHQNx1_ASAP7_75t_SL``, gives
  22.3 ps at FF at its smallest slew and load, 21.1 ps with the 5% early
  derate.
* The slices abut on the spine, so the least wire is taken as 0 ps.
* The insertion target holds every slice's register clocks under 380 ps at SS
  and sets no lower bound. Even two slices of this build, matched at their
  reference registers, differ by the spread of one tree: on r24 the registers
  arrive from 188.9 to 230.9 ps at FF and the reference at 204.2 ps, so a
  neighbour may launch 15.3 ps ahead of its own reference. A slice of another
  build is bounded by nothing but the cap.

For a matched neighbour of this build the least input delay is therefore
21.1 + 0 - 15.3 = 5.8 ps before any skew of the spine between the two
references, and for any other neighbour it is below 0. The locked limits of the
specification also hold the stream inputs' ``-min`` at 0 ps at most. The minimum
stays 0 ps for every stream input and output, and the requirement on the
neighbours is the one of release 1.0.1: an input must hold until the clock edge
at the reference register at FF, and the block changes no output before that
edge. The block itself gives more than that: on r24 its earliest stream output
changed 67.2 ps after the reference at FF (``m_axis_tkeep[21]``).

The hold buffers that release 1.0.1 put on the stream inputs (1,439 of 3,540)
came from the repair before routing, whose estimate clocked the input registers
late, and from its 15 ps margin, not from the 0 ps minimum. Release 1.1 repairs
hold last on the routed design (see the specification, "Timing repair margins").

Supply and power
----------------

Bumps and supply pins
~~~~~~~~~~~~~~~~~~~~~

The block expects the chip's bumps on a 50 um grid for each rail, with 16 um pads,
placed against the block origin (the lower left corner of the die). VSS sits at
(50i, 50j) um and VDD at (25 + 50i, 25 + 50j) um. On the 321.516 x 284.580 um die
of r24 and r27, 42 pads of each rail overlap the block in seven columns and six rows. The
VSS pads on the west and south edges and the VDD pads on the east edge overlap it
only in part.

Under each pad, a bump lands on the rail's own M9 straps (2 um wide) in the part of
the pad that lies inside the die, two or three straps a pad and 114 strap segments
a rail. The DEF gives these segments as the supply pins. A 16 um pad shape would
cover straps of the other rail. The abstract gives the whole mesh of each rail as
its pin (see "Using the views"), and the segments lie on it. The IR figures were
computed with the current fed at those segments (798 feed points for VDD and 684
for VSS), so they hold only if the chip's bumps sit on this grid.

The drops below run from the pads to the cells. The bumps, the package and any grid
above the pads add to them, so the chip's share of the drop must be budgeted apart
from the block's.

Power and IR drop
~~~~~~~~~~~~~~~~~

The limit is 2.4% per rail at 1 times the load (3% at 1.25 times the larger
workload), which is 16.8 mV of the 0.7 V typical supply. Power and drop come from
the sign-off power and IR checks at that supply. The macro figures rest on the SRAM
Liberty and the specification's figure for each macro, so every power figure is an
estimate.

=================== ======= =========== ============ ================ ================ ======
workload            layout  total (mW)  macros (mW)  VDD drop         VSS drop         run
=================== ======= =========== ============ ================ ================ ======
parallel BIST       r27     179.3       129.9        1.18% (8.3 mV)   1.23% (8.6 mV)   rec27
full insert load    r27     160.6       124.5        not run          not run          pins27
parallel BIST       r24     185.9       130.1        1.24% (8.7 mV)   1.70% (11.9 mV)  full6
full insert load    r24     169.6       124.5        not run          not run          full6
=================== ======= =========== ============ ================ ================ ======

Parallel BIST draws more and is the workload that sign-off judges the grid by. The
record of run r20 gives the drop per layer and the current of each bump (2.1 to
10.4 mA on VDD and 1.1 to 12.1 mA on VSS on r20).

Layers
------

Signals use M1 to M7, and M8 and M9 carry power only. The router uses M2 to M7 for
signals and M5 to M7 for the clock. The power grid below is that of r24 and r27.

======= ========================================= =========================================
layer   signals and pins                          power
======= ========================================= =========================================
M1      cell pins                                 rails of 0.018 um under every cell row
M2      routing                                   rails as on M1
M3      routing
M4      routing, stream pins, macro pins
M5      routing, clock, test pins, ``rst_n``,     0.12 um straps, one a rail every 5.4 um
        ``tck``
M6      routing, clock                            0.288 um straps, one a rail every 5.4 um
M7      routing, clock, ``clk`` pin               0.544 um straps, one a rail every 10.8 um
M8      supply pins (the whole mesh)              2 um straps, seven a rail in 50 um,
                                                  rails interleaved
M9      supply pins (the whole mesh)              as M8
======= ========================================= =========================================

The abstract obstructs M1 to M7 over the whole block and gives every M8 and M9
strap as a pin of its rail.

Test
----

The test pins enter on the south edge on M5. Both mode pins must be low in mission
mode.

================= ===== ================ ======= ======= ===========================================
pin               width func, bist, tap  shift   capture use
================= ===== ================ ======= ======= ===========================================
``scan_en``       1     0                1       0       scan shift, test enable of every clock gate
``test_mode``     1     0                1       1       holds ``ce_in`` and ``we_in`` of every macro
                                                         low
``scan_in``       16    free             data    free    chain inputs
``scan_out``      16                     data            chain outputs, from each chain's last flop
TAP pins          5                                      ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``
                                                         of the IEEE 1149.1 TAP (IDCODE ``0x1D1C7001``)
================= ===== ================ ======= ======= ===========================================

``clk`` is the only scan clock. The chip supplies 200 MHz on it for shift and the
mission clock for capture.

Scan insertion left the following to the chip:

* ATPG. No patterns have been made. The chains were checked by a shift simulation
  through every chain, and capture mode was timed at 0.851 ns in sign-off (rec27 on
  r27). The chip generates the patterns from the netlist and the chain file. With
  ``test_mode`` high the macros are neither read nor written, so their read data
  must be taken as unknown. The TAP registers on ``tck`` are in no chain.
* Chain concatenation. There are 16 chains of 1,440 to 1,441 flops with 29 to 125
  lockup latches each, 915 in all (chain file of the r27 hand-off), so a load takes
  1,441 shift cycles, 7.2 us at 200 MHz. A chain starts with a flop at its
  ``scan_in`` and ends with the QN of a flop at its ``scan_out``, with no lockup
  latch at either end. Where the chip joins chains to each other or to other
  blocks, it must add a lockup latch wherever the clocks at the join differ. Every
  flop inverts, so the seven chains of 1,441 flops (2, 4, 6, 9, 11, 13 and 15)
  invert from ``scan_in`` to ``scan_out``.
* ``scan_en`` and ``test_mode``. The chip's test controller drives them. They must
  change only between shift and capture, while ``clk`` runs at the 5 ns shift
  period. Sign-off holds them by case analysis in every mode and does not time
  their changes, and the layout flow times them over five mission cycles
  (4.255 ns).
* The TAP. It has no boundary register, and how it joins the chip's TAP is left to
  the chip.

Memory BIST runs through the TAP with ``clk`` at speed, ``rst_n`` high, ``scan_en``
and ``test_mode`` low and the streams idle. A run holds the datapath in reset and
closes both streams. The tester sequence is given in the memory BIST and TAP note,
section "Test sequence", and ``tests/cases/bist.svf`` holds it (1,760 TCK, 35.2 us
at 50 MHz, for a ``clk`` period of up to 0.990 ns). It passed on the final netlist
of r27 in zero-delay simulation, and read back both planted faults (a rising
transition in macro 22, and a coupling within a word of macro 16 that only
background 4 finds).

Read-back
---------

Each view is read back once, and ``make handoff`` fails if any check fails.

* The abstract is read into a fresh database beside the final DEF, and its size,
  every signal pin's layer and shape and the obstructions are compared. Each supply
  pin must hold exactly the M8 and M9 wires of its special net in the DEF, shape
  for shape, and every via shape of the net on those layers and every bump segment
  of the DEF pin must lie on one of them.
* The GDS is read by KLayout. Its extent must be the die, and every DEF pin must
  have its label on its own layer and shape.
* Each timing view is timed in OpenSTA inside a small top, under the budgets of its
  mode moved by its insertion, with the input driver and the output load of the
  constraints. The setup and hold slack of each port below is compared with the
  port's own worst slack of that mode and corner in a flat timing of the final
  layout (``scripts/handoff_port_slacks.tcl``: the final DEF, the sign-off run's
  parasitics and the whole constraints of the mode, one session a mode and
  corner), and must lie inside the window derived below. The sign-off run's
  table keeps only the worst path of each endpoint, so it misses a port's own
  path wherever another startpoint is worse at the same register; it anchors the
  flat timing instead. Wherever the table holds the same path, the flat slack
  must agree with it within 3 ps: at an output the port's own endpoint; at an
  input each endpoint whose worst path starts at the port (the flat slack may be
  no more than 3 ps above it), and the register that the port's worst path
  reaches (whose worst slack in the table may be no more than 3 ps above the flat
  slack). A port with no such path in the table fails.

  ======== ========================================================== ==========
  mode     ports                                                      clock
  ======== ========================================================== ==========
  func     ``s_axis_tvalid``, ``s_axis_tready``, ``m_axis_tready``,   0.851 ns
           ``m_axis_tvalid``
  shift    ``scan_in[0]`` (to the first flop of chain 0) and          5 ns
           ``scan_out[0]`` (from its last flop)
  capture  ``s_axis_tvalid``, ``m_axis_tvalid``                       0.851 ns
  ======== ========================================================== ==========

  In shift mode the check also requires the sign-off paths of the two scan pins to
  end and start at the first and last flop of chain 0 in the chain file.

Timing view tolerance
~~~~~~~~~~~~~~~~~~~~~

A view cannot reproduce the slack of the flat sign-off timing exactly. The known
differences are bounded here from layout r23, its views and the sign-off run full5,
before any shift or capture view was compared. The check takes the view's slack
minus the flat slack of the same port, which is the sign-off slack of that path.

* Reference register. The budgets count from the clock arrival at the reference
  register, and sign-off credits the part of the clock tree that this register
  shares with the port register (reconvergence pessimism removal). The view counts
  from the clock port and cannot. Under the 5% OCV derates the credit is the late
  minus the early arrival at the last shared pin, which is at most that spread at
  the reference register itself. The ``.insertion`` files give 314.5 - 264.2 =
  50.3 ps at SS (the same register in func, shift and capture) and 205.1 - 174.0 =
  31.1 ps at FF (28.3 ps for the shift reference). This term only lowers the view's
  slack.
* Port net of an input. The views were written without the ``BUFx4_ASAP7_75t_R``
  that the constraints put on every input, and the check puts it back. The view
  holds the port net as one pin capacitance (12.04 fF on ``scan_in[0]`` at SS, of
  which 11.53 fF is wire), so the driver charges all of it at once, where at
  sign-off the wire resistance hid part of it. To first order the driver is then
  slower by no more than the wire's own time constant, and never by more than the
  driver's table gives for the whole wire. Of the checked inputs ``scan_in[0]`` has
  the longest net (1.34 kohm, 11.53 fF): 15.5 ps at SS, and 9.7 ps at FF, where the
  driver's table gives less. A later input lowers the setup slack and raises the
  hold slack, so this term counts both ways.
* Derate of that driver. Sign-off may derate the driver by 5%, and the small top
  sets no derate: 2.7 ps at SS and 1.3 ps at FF of the 55 and 26 ps that the driver
  takes into ``scan_in[0]``. Both ways.
* Driver of the clock port. Sign-off also drove ``clk`` with that buffer (33 ps at
  SS and 18 ps at FF into the 2.7 to 3.2 fF of the clock net), and the views and their
  insertion were written without it. It lies on the clock path of both the
  reference and the port register, so it cancels where sign-off credits the shared
  path. Where it does not (the inputs of r23 show none), sign-off keeps the
  driver's late-early spread, 10% of its delay: 3.3 ps at SS and 1.8 ps at FF. This
  term only raises the view's slack.
* Table interpolation. The view's tables are sampled at slews from 0 to 320 ps and
  at loads from the pin's own capacitance up to 92 fF, and the check's point lies
  between samples (clock slew 0 ps, on a sample; input slew of the driver; 10 fF
  on an output). For each checked arc we bound the error of the linear
  interpolation by the parabola through the bracket and its neighbouring sample.
  The largest is 2.1 ps at SS (``scan_out[0]`` at 50.9 fF, between the samples
  at 46 and 92 fF) and 1.2 ps at FF (``m_axis_tvalid``). Both ways.

========================= ========= ========= ========= =========
term (ps)                 SS below  SS above  FF below  FF above
========================= ========= ========= ========= =========
reference register        50.3                31.1
port net of an input      15.5      15.5      9.7       9.7
derate of that driver     2.7       2.7       1.3       1.3
driver of the clock port            3.3                 1.8
table interpolation       2.1       2.1       1.2       1.2
sum                       70.6      23.6      43.3      14.0
window                    71        24        44        14
========================= ========= ========= ========= =========

A view passes when each slack lies no more than 71 ps below and 24 ps above the
port's flat slack at SS, and 44 ps below and 14 ps above it at FF. The window takes no
allowance for a difference between the layout tool's timer, which writes the views,
and the sign-off timer on the same arc. Such a difference shows as a failure. This
window replaces the 30 ps below and 10 ps above that were chosen after the first
comparison on r17.

Results on r27
~~~~~~~~~~~~~~

The hand-off of layout r27 with the sign-off run full7, in the clean clone of the
release commit right after its ``make signoff``, took 9.5 minutes with three jobs.
Every check passed, with the same figures as the hand-off from the record run
rec27 on the same layout:

* abstract: 321.516 x 284.580 um as in the DEF, 629 pins agree (293 west on M4,
  293 east on M4, 38 south on M5, ``rst_n`` and ``tck`` north on M5, ``clk``
  north on M7), VDD holds 40 M8 and 45 M9 straps and VSS 39 and 44, each exactly
  the special wires of the DEF, with 4,760 and 4,602 via shapes and 114 bump
  segments a rail on them, and obstructions cover M1 to M7 and no pin;
* GDS: extent equal to the die, 629 of 629 pins labelled;
* scan chains: 23,047 flops and 915 lockup latches on 16 chains;
* timing views: every slack inside the window, as below. The sign-off paths of
  ``scan_in[0]`` and ``scan_out[0]`` end at ``u_page.u_input.skid_data[119]`` and
  start at ``u_probe.u_allocator.gen_place[4].bucket_q[13]``, the first and last
  flop of chain 0 in the chain file.

============== ======= ====== ====== ========== ========== ============
port           mode    corner check  view (ps)  full7 (ps) view - full7
============== ======= ====== ====== ========== ========== ============
s_axis_tvalid  func    SS     setup  55.5       48.9       +6.6
s_axis_tvalid  func    SS     hold   79.6       85.1       -5.5
s_axis_tready  func    SS     setup  102.4      120.3      -17.9
s_axis_tready  func    SS     hold   216.4      239.2      -22.8
m_axis_tready  func    SS     setup  63.3       60.4       +2.8
m_axis_tready  func    SS     hold   70.2       66.8       +3.4
m_axis_tvalid  func    SS     setup  81.3       102.1      -20.8
m_axis_tvalid  func    SS     hold   144.1      170.5      -26.4
s_axis_tvalid  func    FF     setup  235.4      234.4      +1.0
s_axis_tvalid  func    FF     hold   44.5       48.1       -3.6
s_axis_tready  func    FF     setup  273.4      284.1      -10.6
s_axis_tready  func    FF     hold   133.3      145.6      -12.3
m_axis_tready  func    FF     setup  217.1      216.1      +1.0
m_axis_tready  func    FF     hold   20.8       19.4       +1.4
m_axis_tvalid  func    FF     setup  233.9      246.5      -12.7
m_axis_tvalid  func    FF     hold   77.6       92.6       -15.0
scan_in[0]     shift   SS     setup  2653.1     2650.7     +2.4
scan_in[0]     shift   SS     hold   114.4      110.3      +4.0
scan_out[0]    shift   SS     setup  2642.2     2662.5     -20.2
scan_out[0]    shift   SS     hold   234.0      256.0      -22.0
scan_in[0]     shift   FF     setup  2836.1     2835.5     +0.6
scan_in[0]     shift   FF     hold   36.7       34.6       +2.1
scan_out[0]    shift   FF     setup  2789.4     2800.5     -11.1
scan_out[0]    shift   FF     hold   128.3      140.1      -11.8
s_axis_tvalid  capture SS     setup  55.5       48.9       +6.6
s_axis_tvalid  capture SS     hold   79.6       85.1       -5.5
m_axis_tvalid  capture SS     setup  81.3       102.1      -20.8
m_axis_tvalid  capture SS     hold   144.1      170.5      -26.4
s_axis_tvalid  capture FF     setup  235.4      234.4      +1.0
s_axis_tvalid  capture FF     hold   44.5       48.1       -3.6
m_axis_tvalid  capture FF     setup  233.9      246.5      -12.7
m_axis_tvalid  capture FF     hold   77.6       92.6       -15.0
============== ======= ====== ====== ========== ========== ============

The largest differences are 26.4 ps below sign-off at SS and 15.0 ps at FF, both
on the hold of ``m_axis_tvalid``, where the reference register's shared clock path
is not credited, and 6.6 ps above it, on the setup of ``s_axis_tvalid``. On r24
the same checks gave 24.0 ps below at SS, 14.9 ps at FF and 6.5 ps above.

The shift and capture views came out equal to the func view of their corner but
for the library name and clock figures that differ by 0.01 ps or less, as on r24. The case values of these modes
only hold ``scan_en`` and ``test_mode``, which have no arcs in any view.

The reference registers of the budgets on r27 are
``u_page.u_encoder.u_beats.entry[0][3]`` at SS in every mode (323.6 ps late,
273.6 ps early, a spread of 50.0 ps), ``u_probe.u_arbiter.group_horizon[41]``
at FF in func and capture (211.4 and 181.6 ps, 29.8 ps) and
``u_page.u_input.gen_halves.second_part[19]`` at FF in shift (210.9 and
182.0 ps, 28.9 ps). Each spread lies under the reference register term of the
window, which was bounded on r23.

Each check was run once on a bad input and failed. On the r17 views these were the
abstract with ``s_axis_tvalid`` moved up by 1 um (its shape differs from the DEF
and an obstruction covers it), the GDS without the ``clk`` label, and the FF view
in place of the SS one (all eight SS slacks off by 34 to 252 ps). The chain trace
fails on the database of the floorplan, whose chains are not yet stitched. On the
r23 views:

* the abstract with the VDD M9 strap at x = 2.571 to 4.571 um taken out of its
  pin. The check reports that strap as missing from the abstract (44 VDD straps
  on M9 against 45 in the DEF);
* the shift view at SS checked against the func figures of full5 at SS. Both
  setup slacks lie 2,467 and 2,489 ps above them;
* the capture check at SS run on the capture view at FF. All four slacks lie 56
  to 197 ps off.

The flat reference and its anchors, on r37's views and the sign-off run full9
(run record "Runs r35 to r38"): with the func reference at FF of
``s_axis_tvalid`` hold set back to the sign-off table's path from the port
(147.7 ps) and 10 ps added to the setup of ``m_axis_tvalid``, the check failed on
both (view 38.6 ps against 147.7 ps; flat 281.4 ps against the table's 271.4 ps
at the port).

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Both grades' hand-offs ran in the clean clone of the release commit ``a324fe6``,
right after both grades' ``make signoff``: ``make handoff`` on r30 with run full8
(17 minutes, with CI on the machine beside it), then ``make GRADE=1250 handoff``
on r34 with run full8g (12 minutes). Every check passed in both:

* abstract: 321.516 x 284.580 um as in the DEF, 629 pins, the M8 and M9 mesh and
  the obstructions agree with the final DEF. r30's abstract has the checksum of
  r27's (release 1.1), and the grade's read-back found r34's abstract equal to
  r30's in outline, pins and straps: passed;
* GDS: extent equal to the die, 629 of 629 pins labelled, in both grades;
* scan chains: 23,047 flops on 16 chains, with 916 lockup latches in r30 and
  955 in r34;
* timing views: every slack inside the window. On r30 the largest differences
  are 24.4 ps below sign-off at SS and 14.3 ps at FF, both on the hold of
  ``m_axis_tvalid``, and 7.0 ps above, on the setup of ``s_axis_tvalid``. On r34:
  26.7 ps below sign-off at SS and 17.3 ps at FF, both on the hold of
  ``m_axis_tvalid``, and 4.0 ps above, on the hold of ``scan_in[0]`` in shift.

The grade's timing views and SDC files carry ``clk`` at 0.800 ns in func and
capture; shift is at 5 ns in both grades. The checksums of both hand-offs are in
the release notes, section "Release 1.2".

Open items
----------

The design is signed off in both grades: runs full8 on r30 (1.175 GHz) and full8g
on r34 (1.25 GHz) passed with the release bars, and the project's own checks in
``make signoff`` passed in both; run full7 on r27 signed off release 1.1. These
layouts report the old background after a BIST abort in the idle cycles before a
background change (the interface specification, section "Memory BIST and TAP",
gives the new background). Release 1.2.1 mends it in new layouts of both grades
(release notes, section "Release 1.2.1"), and both are signed off: the 1.175 GHz
grade r39 (run full10) and the 1.25 GHz grade r40 (run full11g), each with a
hand-off that passed every read-back. Integration takes both grades from release
1.2.1. Both hand-offs share release 1.2's abstract. These were not judged or rest on
estimates:

========================= ===================================================== ===============
item                      figure                                                run
========================= ===================================================== ===============
SRAM timing and power     typical only, so the slacks through a macro (setup    full10, full11g
                          +38.3 and +21.2 ps, hold +5.1 and +6.1 ps in all)
                          and the macro power are estimates
IR drop, full insert load power measured (161.0 and 169.0 mW), drop judged at   full10, full11g
                          the larger BIST load only
antennas                  not checked, because the kit has no antenna rules     full10, full11g
ATPG                      no patterns                                           none
========================= ===================================================== ===============

Not covered
-----------

* The bist and tap modes have no views of their own, because their constraints
  are those of func. The SRAM timing is typical, so every slack through a macro is
  an estimate.
* The Liberty area is the cell area, not the outline.
* The GDS was not streamed into a top or checked for DRC beyond sign-off's run.
