Runs n01 to n18: the derivative for a narrow slot
=================================================

The derivative (``make OUTLINE=narrow``, build folder ``build/narrow``) lays
out the 1.175 GHz grade's netlist again in a die at most 270 um wide, for a
slot at a 300 um pitch. Every run here took that netlist (84,524 cells,
synthesized from the frozen RTL at commit ``8d0b9e2``) through the project's
flow with the settings named, and was judged at the first global route (the
flow's ``groute`` step, on the placed design before the tree) and after the
clock tree before any routed result was read. The study runs were built in
folders of their own (``BUILD=build/study/NAME MACRO_ARRANGEMENT=NAME``), from
the code of commit ``54dabe2``; every figure below is one that the run's own
log or a script named here printed. Setup "after the tree" is the flow's own
figure after the post-tree repair; "estimated" figures are from
``scripts/study_metrics.tcl`` and ``scripts/clock_report.tcl`` on the clock
tree DEF with wires estimated from the placement; "routed" figures are from
the same scripts on the final DEF with the flow's extraction
(``6_final.spef``). The base column is release 1.2's flow rebuilt at
``a324fe6``, whose routed DEF equals r30's byte for byte.

n01: the outline
----------------

The floorplan script takes the die width from the slot (``OUTLINE_DIE_WIDTH``
of 266 um, a core of whole sites 263.79 um wide) and the core height from the
synthesized cell area with scan flops at 63%::

    Outline: cells 15373 um2 with scan, macros 40602 um2, row 315.32 um
    Outline: core 263.790 x 336.960 um, utilization 63.0%, aspect 0.783

(The "row" is the base's row width, printed for reference.) The height,
1,248 rows, is frozen for the derivative (``FROZEN_CORE_HEIGHT`` in
``flow/config.mk``). With the 1.08 um margin the die is 265.95 x 339.12 um,
90,189 um2, aspect 1.275 and taller than wide. The plan's example width of
266 um leaves 34 um to the next slice at a 300 um pitch; 270 um would leave
exactly the 30 um minimum for the same core area within 40 um2, so the
narrower die was kept.

A macro row of that width holds its four keys and one pair of index stacks
(224.44 um with their channels) and one 16.72 um column in its spare, 18.6 um
in front of it. The heap (4), the replay buffer (4) and the index buffer (a
stack of two) are nine such columns, so seven stand in the band. The band is
168.96 um tall and two 84 um macros need 169.1 um with their gap, so the
seven form one tier of 153 um (three facing pairs and a single column) with
about 75 um of band left beneath it.

Five arrangements, n01 to n05
-----------------------------

Each arrangement had its reason written into ``flow/floorplan.tcl`` before it
ran:

* **n01 east_channel**, the plan's first floorplan: the tier at the band's east
  end against the north row, one 12 um macro channel inside the east edge for
  the output pins, west to east replay slot 0, replay slot 1, heap 0 and 1,
  and heap 2 facing the east channel; the index buffer in the north row's
  spare and heap 3 in the south row's.
* **n02 east_flush**: the same tier flush with the east edge, heap 2 at its
  west end facing west, so that the band keeps 12 um more at full height and
  the output pins beside the tier reach the band over the macros on M5 to M7.
* **n03 open_mouths**: no row channel blocked. Each tier column stands under a
  row macro beside a north-row channel, so that every channel runs on through
  the tier: replay beside the K0/K1 and index channels, the heap beside the
  K2/K3 channel and the spare's gap.
* **n04 open_channels**, written after n01 to n03: two facing pairs under the
  north row between its key and index channels, whose channels carry tier pins
  of their own, and one pair facing across the spare's gap, with heap 2
  beside the K2/K3 channel.
* **n05 key_mouths**, written after n01 to n04: both key pairs of each row at
  the die's edges, the index pair and the spare column between them, three
  tier pairs centred between the north row's two key channels so that no key
  channel is blocked, and the index buffer against the south row at the east
  edge.

================================ ======== ======== ======== ======== ======== ========
figure                           base     n01      n02      n03      n04      n05
================================ ======== ======== ======== ======== ======== ========
first global route: overflow     149      1,222    2,358    6,043    5,626    1,769
(tracks)
tightest area, share of the die  106%,    111%,    117%,    129%,    119%,    107%,
above 100%                       0.1%     1.1%     1.5%     5.8%     3.0%     1.8%
wire length (m)                  2.140    2.370    2.384    2.592    2.501    2.488
setup after the tree (ps)        +23.6    -70.1    +30.2    +1.7     +16.1    +15.6
setup estimated, SS func (ps)    +23.0    -98.1    +24.1    +19.1    +16.4    -1.2
insertion estimated, SS func     383.3    413.3    415.6    411.4    404.4    410.5
(ps)
least macro lead estimated, FF   17.1     19.8     28.6     16.9     13.3     30.5
(ps)
key read data, mean and longest  94.6,    116.5,   124.1,   123.7,   115.1,   122.8,
(um)                             263.5    297.4    273.3    285.3    285.9    373.9
stream input, longest (um)       183.1    287.9    131.0    133.5    68.8     185.8
stream output, longest (um)      90.0     89.4     130.7    93.4     95.5     83.5
================================ ======== ======== ======== ======== ======== ========

The bus lengths are the sum of the half-perimeters of the nets from a macro's
output pin (or a stream input port) through buffers to the first register, or
back from a stream output port to its register. Pictures:
``pictures/n01_east_channel_placement_congestion.png`` to
``pictures/n05_key_mouths_placement_congestion.png`` (cell density, with the
gcell edges over capacity at the first global route in red).

What the maps show:

* n01 and n02 overflow along the pin edge of K2, the whole height of the K2/K3
  channel: the tier closes that channel's mouth, and the read data of K2 and
  K3, which the compare stage west of the tier takes, fly west over K2 on M6
  (950 of n01's 1,222 tracks are on M6). The tightest area of both runs' routing
  stage lies at that edge (x = 168.7 to 171.0 um).
* n03 puts a replay column in front of the index channel, which then carries
  its 552 signals and 266 more, and overflows from the north edge down through
  the tier. n04 keeps the index channel free but traps cells between the backs
  of tier columns, whose wires can cross the tier only on M6 (3,427 of its
  5,626 tracks).
* n05 frees both key channels of each row and has the least dense peak
  (107%), but its routing stage is the most crowded (13.9% of the die above
  100% against 7.2% for n01), its wire is longer than n01's by 5%, and the
  placer put bank 7's key write registers near K0, 200 um from their macro in
  the south-east corner.
* n01's setup miss after the tree is one input: ``s_axis_tvalid``, whose pin
  the pin placer put at the top of the band's west edge, to the clock gates of
  ``u_page.u_input`` (13 of the 200 worst ends). The routed design met it.

n01, n02 and n05 were routed (``make ... final``), each with no router DRC
violation and no overflow at the end of global routing:

===================================== ======== ======== ======== ========
routed figure                         r30      n01      n02      n05
===================================== ======== ======== ======== ========
setup, flow's extraction (ps)         +43.6    +23.4    +32.8    +21.6
insertion, SS func (ps)               355.7    389.4    395.6    393.0
least macro lead, FF func (ps)        25.4     24.8     42.6     41.2
route stage: share of the die above   1.7%     7.2%     7.8%     13.9%
100% at global route
===================================== ======== ======== ======== ========

**Choice: n01 (east_channel).** It has the least overflow at the first global
route and the least crowded routing stage of the three that routed, the
shortest key read data of the routed three, and the least insertion. Its
placed setup miss is a pin-placement effect on one input that the routed
design met. n02's better setup comes with twice the overflow, and n05's open
key channels with the most crowded routing and the longest wires. All three
miss the insertion limit of 380 ps, which runs n06 to n08 take up.

n06 to n08: the clock tree for the taller die
----------------------------------------------

The insertion of every routed arrangement lies 34 to 40 ps over r30's. Traced
from the latest register back to the clock port on n02's routed design, the
tree has one level more above the clock gates than r30's, and the gates' own
subtrees spread over the tier's channels::

    n02, u_page.u_config.ratio[1] (191, 188), 395.6 ps at SS:
      root at the pin (116, 337) 49.6 -> (118, 251) 89.2 -> (146, 187) 126.3 -> (195, 158) 184.9
      -> leaf (152, 175) 228.1 -> clock gate (191, 177) 269.4 -> BUFx4 (191, 177) 325.8
      -> BUFx8 leaf (191, 244) 388.5
    r30, u_probe.gen_bank[2].u_bank.key_q[209] (171, 99), 355.7 ps at SS:
      root (182, 253) 61.7 -> (183, 150) 109.2 -> (101, 149) 153.3 -> leaf (103, 174) 179.9
      -> clock gate (109, 169) 205.4 -> BUFx8 240.5 -> BUFx8 289.8 -> BUFx4 leaf (171, 110) 351.6

The pin sits over the index channel (x = 115.3 um, the channel nearest the
middle) and the die is 54.5 um taller, so the farthest sinks, at the south-east
corner, lie about 23 um further from the pin than r30's (about 490 against
467 um), which accounts for about 12 ps at the tree's 0.5 ps/um. The rest is
in the gated branches: with the band denser and the tier in it, a gate's registers spread
over the tier's channels, and a BUFx4 drives leaves up to 67 um apart.

Each variant was built from the tree on the placed design of its arrangement
with one setting changed, and routed:

================================ ====== ================================== ============
run and setting                  base   result                             insertion
================================ ====== ================================== ============
n06 n02, no BUFx4 in the tree    n02    2 gcell edges over at global route not routed
n06 n02, ``-apply_ndr full``     n02    4 gcell edges over at global route not routed
n06 n02, leaf clusters of 40 um  n02    routed                             415.0 ps
n07 n05, no BUFx4 in the tree    n05    2 gcell edges over at global route not routed
n07 n05, buffers 150 um apart    n05    2 gcell edges over at global route not routed
n08 n01, ``-max_skew 60``        n01    2 gcell edges over at global route not routed
n08 n01, ``-apply_ndr full``     n01    2 gcell edges over at global route not routed
n08 n01, no BUFx4 in the tree    n01    routed, +12.0 ps setup (flow)      371.1 ps
================================ ====== ================================== ============

A non-default rule shows in no estimate before routing (n06 gave the same
estimated insertion as n02), and smaller leaf clusters add a level. Without
BUFx4 the tree builder's own latency fell from 273.2-319.2 to 264.6-305.2 ps,
and the routed insertion from 389.4 to 371.1 ps at SS, with the least macro
lead at FF 25.8 ps and no macro lagging. The derivative's tree therefore
starts its leaves at BUFx8 (``CTS_BUF_LIST`` for ``OUTLINE=narrow`` in
``flow/config.mk``); the base keeps its list. n08's routed setup on the SS
libraries in func was +22.8 ps (``s_axis_tvalid`` to
``u_page.u_input.overflow``), against +12.0 ps in the flow's own report.

n09: the first candidate and its record run recn09
--------------------------------------------------

n09 is n01 with the tree of n08, built in ``build/narrow`` by ``make
OUTLINE=narrow final`` at commit ``54dabe2``; its routed DEF equals n08's. Its
feed points were written by ``make OUTLINE=narrow sources`` (105 VDD and 112
VSS strap segments, 735 and 688 source points), and ``make OUTLINE=narrow
checks`` passed: die 265.95 x 339.12 um, aspect 1.275, utilization 64.8%, 26
macros, pins, layers, 16 chains of 1,440 to 1,441 flops with 955 lockup
latches, and the feed points. The record run (``signoff run
signoff/stavanger_dict_narrow.toml -j 8 --record``, run recn09, 62 minutes)
ended::

    figures: ... cell_area_um2=17810 wire_length_um=2.0905e+06 power_mw=186.12 period_ns=0.851 setup_slack_ns=0.014743 hold_slack_ns=0.005408 ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.1006 % (at most 2.4), 21.7 mV at clkbuf_macro_10_tap (118.638, 337.77)
            fail drop/VSS: 3.2981 % (at most 2.4), 23.1 mV at clkbuf_macro_10_tap (118.638, 337.5)
    SIGNOFF FAIL stavanger_dict_narrow (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were not kept in ``runs/signoff.csv``. Three targets of the
derivative are missed on n09:

* IR drop. ``scripts/ir_layers.py`` on the run's IR output puts every 25 um
  region at 9.5 mV (1.4%) or less but one, at the clock pin on the north edge
  (23.1 mV on VSS), where the tree's root buffer and the 26 macro tap buffers
  stand together. The edge lies 39 um above the nearest VSS bump row
  (y = 300 um); the base's root stood 31 um below its pin, inside the die.
  Along the edges the worst drop is 3.30% (north), 1.14% (east), 0.91%
  (south) and 0.48% (west) on VSS; among the 200 cells nearest each corner,
  0.20% to 0.93%.
* Setup: +14.7 ps at SS in every mode, against the target of +20 ps: five
  ends from ``s_axis_tvalid`` (+14.7 to +30.4 ps) to registers of
  ``u_page.u_input`` that the placer put in the K2/K3 channel, 173 um from
  the pin. The repair aimed at 0 ps of its own estimate (+12.0 ps) and left
  them.
* Power in parallel BIST: 186.12 mW against at most 185.9 mW (r30: 178.90).
  The macros draw 130.3 mW as in the base, so the logic draws 7.2 mW more:
  the clock network (16.1 mW) and 10% more wire (2.09 against 1.89 m).

n10 and n11: the macro taps off the edge
----------------------------------------

``flow/cts.tcl`` gains a setting for where the macro tap buffers stand on the
root net (``MACRO_TAPS``; unset, they stand beside the root as released):

* n10, ``trunk``: beside the tree buffer at the trunk's lower end, 126 um from
  the root at (117.0, 213.3) in the tier's first channel. Global routing of
  the routing stage left one gcell edge over capacity, at the index channel's
  mouth (121.1, 252.8), where the 26 branches now rose.
* n11, ``bump_row``: on the trunk where it crosses the first VSS bump row
  inside the die, at (115.9, 300.0). Global routing left two edges over (also
  with 200 congestion iterations in place of 100), at the mouths of the
  index channel and of the K2/K3 channel, which the tier closes.

n12: a corridor under the north row, and setup repaired to the target
---------------------------------------------------------------------

The residual edges of n10 and n11 lie at the two mouths that the tier closes,
where the channel wires must turn. n12 lowers the tier by a corridor
(``TIER_CORRIDOR``) of one M5/M6 strap pitch (5.4 um) or one M7 pitch
(10.8 um), and repairs setup to +20 ps (``SETUP_SLACK_MARGIN``), the target,
in place of 0 ps; taps as in n11. Both routed with no overflow and no router
DRC violation:

=============================== ============ ============
figure                          5.4 um       10.8 um
=============================== ============ ============
setup, flow's extraction        +42.7 ps     +21.4 ps
hold, flow's extraction         +6.7 ps      +7.7 ps
route stage, die above 100%     7.3%         6.3%
insertion, SS func and bist     399.2 ps     390.4 ps
least macro lead, FF            40.4 ps      21.7 ps
=============================== ============ ============

The insertion rose again. On the 5.4 um layout the root's output reaches the
trunk's lower end 76 ps after the root (40 ps on n09): with the taps 38 um
down the trunk, their 26 inputs load the middle of its wire. The latest sink,
a lockup latch behind the BIST engine's clock gate, arrives at 399.2 ps.

n13: the taps beside the root, spread down the trunk
----------------------------------------------------

n13 is n12 with the 5.4 um corridor and the +20 ps setup repair, and the taps
back beside the root but one above the other, four rows (1.08 um) apart, down
the trunk (``MACRO_TAPS = spread``), so that the trunk's far end carries no tap
load. It routed with no overflow and no router DRC violation, +37.5 ps of setup
and +6.5 ps of hold on the flow's extraction, and the least macro lead at FF
is 52.5 ps. The insertion is 395.8 ps at SS in func and bist: the trunk from
the root to the tree's first buffer takes 60 ps (40 ps on n09), and the latest
sink is a lockup latch at (167, 155) behind the BIST engine's clock gate at
(47, 139), whose subtree spans 120 um in four levels (249.6 to 394.4 ps).

n14 to n16: what each of n13's changes does
-------------------------------------------

Each run is n13 with one setting changed, at ``0202fa5`` with the setting on
the command line:

======================================= ================================== ==========
run                                     result                             insertion
======================================= ================================== ==========
n14: no corridor, setup repair to 0     2 gcell edges over at the routing  not routed
                                        stage's global route
n15: no corridor                        routed, +18.2 ps setup (flow)      392.3 ps
n16: ``-root_buf BUFx24``               routed, +44.2 ps setup (flow)      390.5 ps
======================================= ================================== ==========

The corridor keeps the routing stage's global route clean, and the spread
taps, not the corridor or the setup repair, cost the 20 ps of insertion over
n09: with the taps beside the root in one place (n09) the root's output was
slower (49.6 against 42.3 ps) but the trunk faster (40 against 60 ps). A
BUFx24 root takes 5 ps back. n16's settings are the derivative's in
``flow/config.mk`` from the next commit on.

n17, with the uncommitted form of ``MACRO_TAPS = driver`` that the next
commit holds (the taps spread as in n13 behind one BUFx24 beside the root, so
that the root net carries the trunk and that buffer alone), routed with
+58.3 ps of setup on the flow's extraction and 364.8 ps of insertion at SS,
but one macro lags its input registers by 0.1 ps at FF (heap 3 in the south-east corner; 46 hold cells in the
macro input cones): the driver delays every macro branch by its own stage.
It is kept as a setting, not as the derivative's.

n18 is n17 with the macros farther than 250 um from the root tapping the
root net itself (``MACRO_TAP_DIRECT_UM``: the nine of the south row, whose
leads on n17 were the least, from -0.1 to 11.4 ps), so that ten buffers stand
beside the root against 27 on n09. It routed with no overflow and no router
DRC violation, +50.2 ps of setup and +6.0 ps of hold on the flow's
extraction, 373.6 ps of insertion at SS in func and bist, and a least macro
lead of 36.0 ps at FF with none lagging: the clock report passes. Its power
in parallel BIST (``signoff run --only power,ir`` on it, as for n12 and n13)
is 187.52 mW, over 185.9 mW as n16's is, with 1,138 hold repair buffers and
17.9 mW in the clock network. At full insert load it draws 163.57 mW, of
which 39.08 mW is logic, within 40.6 mW (``signoff run --only power -D
workload=full_insert``). Its IR run was stopped before its result, so n18's
drop is not known. ``scripts/check_power_targets.py``, which ``make
signoff`` now runs for the 1.175 GHz grade and the derivative, holds release
1.1's two power targets; ``signoff/pending`` lists the BIST miss. The check
was seen failing on recn16's 187.38 mW with the row left out, and on a row
for the full insert figure, which meets. Pictures of n18:
``pictures/n18_final_layout.png`` and ``pictures/n18_placement_congestion.png``.

The review after these runs (commit ``a23d5e8``) took the ``bump_row``
setting out of ``flow/cts.tcl`` (n11 and n12 ran it; it stays at
``0202fa5``), and rebuilt both grades' routed DEFs (equal to r30's and
r34's) and n18's (SHA-256 ``f6037bc1...``, unchanged) with the cleaned
scripts. n18's settings are the derivative's in
``flow/config.mk`` from ``8744aa8`` on; its record run is the
next step.

n16 was rebuilt in ``build/narrow`` at ``9f0cb75`` (the same routed DEF,
SHA-256 ``fd46cf05...``), and the project's checks of ``make signoff`` that
need no sign-off run passed on it: floorplan and scan (utilization 64.9%,
16 chains of 1,440 to 1,441 flops, 977 lockup latches), feed points, SLVT
share 6.8% (7,421 of 109,160 cells), flow gate at 5_route (0 failures), and
the scan shift, four-state and three BIST SVF netlist simulations. Its clock
report fails on the insertion (390.5 ps at SS in func and bist; least macro
lead 42.6 ps at FF, none lagging).

Record run recn16 on n16 (``9f0cb75``, 51 minutes)::

    figures: ... cell_area_um2=17751 wire_length_um=2.0762e+06 power_mw=187.38 period_ns=0.851 setup_slack_ns=0.046074 hold_slack_ns=0.002722 ...
    PASS  ir           2 of 2 items passed, 2255 s
    SIGNOFF PASS stavanger_dict_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst drop is 1.42% (9.96 mV). Its figures were not kept in
``runs/signoff.csv``, because the derivative's settings moved on to n18. Of
the derivative's targets, n16 misses the insertion (390.5 ps) and the power
in parallel BIST (187.38 mW against at most 185.9 mW; the clock network
draws 17.9 mW against 16.1 mW on n09), and its 1,769 hold repair cells
(``hold<N>`` in its final DEF) lie one under the limit of 1,770.

Where the derivative stands
---------------------------

No layout yet meets every target of the derivative together:

=============================== ============ ============ ============ ============ ============
target                          n09 (recn09) n12, 5.4 um  n13          n16 (recn16) n18
=============================== ============ ============ ============ ============ ============
SIGNOFF PASS                    no: IR drop  not run      not run      yes          not run
setup at SS, at least +20 ps    +14.7 ps     +42.7 (flow) +37.5 (flow) +46.1 ps     +50.2 (flow)
hold at FF, at least 0          +5.4 ps      +6.7 (flow)  +6.5 (flow)  +2.7 ps      +6.0 (flow)
insertion at SS, at most 380 ps 371.1 ps     399.2 ps     395.8 ps     390.5 ps     373.6 ps
IR drop, at most 2.4% a rail    3.10, 3.30%  2.52, 2.78%  1.62%        1.42%        not known
power in parallel BIST, at most 186.12 mW    189.45 mW    189.83 mW    187.38 mW    187.52 mW
185.9 mW
=============================== ============ ============ ============ ============ ============

The figures marked "flow" are the flow's own routed extraction, which read
n08's worst end 2.7 ps below sign-off. IR drop and power on n12 and n13 come
from ``signoff run --only power,ir`` on each (its own configuration copy with
the study's DEF and GDS, 23 minutes each). On n12 the drop stays at the taps,
now at the VSS bump row (17.7 mV on VDD and 19.4 mV on VSS at
(117.1, 300.5)); spread four rows apart beside the root (n13), the taps pass.
The clock network draws 19.4 mW on n12 and n13 against 16.1 mW on n09, with
about 620 clock cells more (4,115 and 4,139 against 3,492).

The runs n10 to n13 used the code of commit ``0202fa5``, n10 with a first form
of ``MACRO_TAPS`` that this commit replaced, n11 and n12 with ``MACRO_TAPS =
bump_row`` and the settings named on the command line.

The project's new checks, each seen failing once
------------------------------------------------

* Floorplan check with the slot's rules (``OUTLINE=narrow``) on the base's
  placed design: ``FAIL die width 321.52 um over 270 um`` and two band macros
  turned against the narrow rule, 3 failures; on n09's placed design: all
  passed.
* Feed points (``scripts/bump_sources.py --config
  signoff/stavanger_dict_narrow.toml``) on n09's placed DEF with the VDD M9
  strap at x = 225.004 um moved 0.54 um east: ``VDD pins differ from the
  bump rule: 7 segments without a pin, 7 pins off the rule``, exit 1; on the
  DEF as built: passed.
* Configuration check (``make grade-config-check``) with the derivative's
  DEF path edited: ``FAIL signoff/stavanger_dict_narrow.toml is not what
  scripts/grade_config.py writes``; restored: passed.
* Slot read-back (``scripts/handoff_check_slots.py``) on release 1.2's
  abstract of r30 and its routed DEF: passed at 350 and 300 um; at 266 um
  ``FAIL slots: 1140 supply segments off their pads``, at 321.5 um 912.
* Slot read-back on the derivative's abstract of n13 (the hand-off's layout
  step, ``make OUTLINE=narrow BUILD=build/study/n13
  build/study/n13/handoff/stavanger_dict.lef``): ``PASS slots: every VDD and
  VSS segment (105 and 112) lies under a pad of its own rail in 8 slots at a
  300 um pitch``; at 266 um ``FAIL slots: 1085 supply segments off their
  pads``.
* Abstract read-back (``scripts/handoff_check_abstract.tcl``) of n13's
  abstract against its own final DEF: ``PASS abstract: size, 629 pins, the M8
  and M9 mesh and obstructions agree with the final DEF``; with the pin
  ``s_axis_tdata[0]`` moved up 1 um in a copy: ``FAIL pin s_axis_tdata[0]``,
  exit 1.
* CI's narrow chain (``python3 scripts/ci_steps.py model synthesis
  narrow_early narrow_floorplan`` in a clean clone of ``54dabe2``): the
  chain waited for the synthesis step, then passed; ``narrow_early`` took
  8.7 minutes beside a sign-off run.
