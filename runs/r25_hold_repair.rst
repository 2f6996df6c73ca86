Run r25: clock gating in synthesis and hold repair on the routed design
=======================================================================

Release 1.1 asks for half of r24's 3,540 hold buffers, 4.5 mW less logic power
at full insert load and less cell area, with every bar of 1.0.1 kept. The
baseline (run record "Run r24: power and hold repair before any change") put
the power in the registers' clock pins and the clock network, and the hold
buffers at the stream inputs, the scan paths and short register paths, not at
the macros. This record holds the layouts that decided the flow of r25, built
from synthesis to GDS at four threads in worktrees of ``6df36b2`` with the
change of each row, and r25 itself, built from ``3368a74``. Hold buffers are
counted from each repair's report of inserted hold buffers and in the final DEF (instances
``hold<N>``).

Power: clock gates from synthesis
---------------------------------

The RTL's enabled registers (``$_DFFE``, 8,500 bits) kept their value by a
multiplexer and were clocked every cycle: 1.44 uW a bit at full insert load,
against 0.79 uW for the other registers, most of which sit behind the RTL's
clock gates. Synthesis can turn a shared enable into a clock gate. We tried the
smallest set that gets a gate:

================== ======= ========= ============================================
least bits         gates   bits      synthesis estimate of the clock
================== ======= ========= ============================================
4                  1,371   7,929     missed by 38 ps, as without gates
16                 490     7,589     missed by 29 ps
32, at most 128    82      7,288     missed by 116 ps, at a gate's enable
64, at most 256    50      6,631     missed by 150 ps, at a gate's enable
================== ======= ========= ============================================

A large set puts its gate high in the tree, where the enable has less time, and
each small set costs a gate and a lockup latch wherever a chain crosses into it.
We took 16. The gates' test enable comes out tied low, and the scan swap now
connects it to ``scan_en``. The layout of this alone (r25a, r24's flow otherwise)
drew 162.0 mW at full insert load, 37.6 mW of it logic (r24: 169.6 and 45.2), and
181.5 mW in parallel BIST (r24: 185.9). The registers fell from 23.7 to 15.5 mW,
the clock network rose from 12.2 to 13.6 mW with 527 gates and their branches,
and the lockup latches went from 261 to 938. Sign-off timing of r25a passed in
every mode with +36.1 ps of setup and +13.8 ps of hold (``--only power,slack``).
The netlist of r25a was proved equal to the RTL, and its routed netlist to the
synthesized one (``make equiv``).

r25a had 4,661 hold buffers. 1,407 of them sat on the SRAM read data into the
now gated read-data registers, which sign-off found to have 93 to 116 ps of hold
slack on the routed layout: the estimate before routing had clocked those
registers far later than the extraction does.

Hold: where repair stops
------------------------

Run record "Run r24: power and hold repair before any change" and the margin
measurement of ``scripts/repair_margin.tcl`` compared, endpoint by endpoint, the
layout tool's hold slack at each stage of r24 with sign-off's at FF:

========================================== ====== ======== ======== ======== ========
stage, ends under 40 ps                    ends   min      median   p95      max
========================================== ====== ======== ======== ======== ========
after the tree (placement)                 23,580 -40.9    +0.2     +2.5     +30.9
after global routing                       23,580 -34.3    +0.7     +3.7     +21.9
routed, extraction with sign-off's rules   22,999 -11.7    +0.7     +1.6     +5.4
========================================== ====== ======== ======== ======== ========

The stream inputs were pessimistic by 15 ps (median) after global routing, and
their 255 repaired endpoints ended with at least 42 ps at sign-off. The large
errors were on clock branches: at ``merge_key[11]`` the estimate put the launch
clock 32.5 ps later than sign-off, 15.5 ps of it on one leaf net. A margin that
covers such errors before routing (22 ps) would have padded 1,922 more ends. The
routed extraction differed from sign-off by at most 5.4 ps. Setup on that
extraction was within +0.5 ps of sign-off or pessimistic.

The layout tool also pads ends that meet the margin narrowly unless the margin is
below 0. On r24 its repair after global routing went on from a worst slack of
9.7 ps at the 15 ps margin and added about 700 buffers to ends that met. So the
last hold repair moved onto the routed design, on that extraction, and the kit's
hold cells (HB1xp67 to HB4xp67, which the platform bars with its ``*xp*``
pattern) were freed:

========================================= ====== ======= ======= ======= ============ ==========
run, change                               tree   global  routed  total   setup SS     hold FF
                                                 route                   (ps)         (ps)
========================================= ====== ======= ======= ======= ============ ==========
r24                                       1,701  1,839   n/a     3,540   +25.6 (s/o)  +11.8 (s/o)
r25b: r24 and hold cells                  788    1,840   n/a     2,628   not judged   not judged
r25c: r25a, hold cells, margin 0 before   1,085  4,394   0       5,479   +25.0 (rcx)  +7.2 (rcx)
routing, 2 ps routed
r25d: as r25c, margin -0.5 before         1,055  608     1       1,664   +42.4 (rcx)  +3.3 (rcx)
routing, no padding routed
r25e: as r25d, no hold repair before      15     0       672     687     +15.0 (rcx)  +2.1 (rcx)
routing
r25f: as r25d, margin -7 before, 6 ps     822    345     100     1,267   +18.1 (rcx)  +6.1 (rcx)
routed
r25: as r25d, 6 ps routed                 1,055  608     10      1,673   +42.4 (rcx)  +6.3 (rcx)
========================================= ====== ======= ======= ======= ============ ==========

(s/o is sign-off; rcx is the routed repair's own extraction at the end of the
step.) At margin 0 the tool padded 3,100 buffers after its last violation. At
-0.5 ps it stopped at the last one. Without hold repair before routing (r25e)
the routed repair found 716 ends failing by up to 72.8 ps and mended them with
672 cells, but took setup to +15.0 ps, because setup repair before routing had
not seen those cells on the stream input paths. A margin of -7 ps (r25f, the
5th percentile of the estimate's error) left setup at +18.1 ps for the same
reason. Both miss the +20 ps of release 1.1, so r25 repairs to -0.5 ps before
routing and to 6 ps, the largest error of the routed extraction rounded up, on
the routed design. Every hold cell of r25 is an HB cell (1,030 HB1xp67, 362
HB2xp67, 194 HB3xp67, 87 HB4xp67), 112 um2 against 294 um2 of BUFx2 and BUFx4
in r24.

The flow gate timed a routed layout on the global-route estimate, which read
-4.4 ps of setup on r25. It now times it on the same extraction as the routed
repair: +38.9 ps of setup at SS and +6.3 ps of hold at FF.

r25
---

The layout of r25 has 1,673 hold cells, none in a macro's input cone. Every
macro leads its input registers by 25.1 ps or more at FF (key banks 4 and 5
least), so key bank 4 no longer rests on repair buffers. The registers arrive
from 302.9 to 373.9 ps at SS (r24: 298.4 to 350.2), 6.1 ps under the 380 ps
limit, because a gated branch adds a clock gate and its own buffers. The SLVT
share is 13.0% (r24: 4.5%), the scan chains hold 1,440 to 1,441 flops with 917
lockup latches, and the scan, four-state and SVF netlist simulations pass. The
whole sign-off of r25 and its two failures are in run record "Run r27: release
1.1".

Not done
--------

- The least set size of the clock gates was chosen from the synthesis estimate,
  not from layouts of each size.
- r25b, the hold cells alone, was not taken to sign-off.
- The clock tree's buffers and the macro branches were not changed; their power
  is split in the release record.
