r09 and r10: insertion delay
============================

r08 missed the 380 ps insertion target by 1.4 ps at SS, with its tree of LVT
buffers. The plan expected an LVT tree with clock wires on M5 and above to give
about 330 ps; the macro branches and the 37 clock gates of the built design add
more than that. We rebuilt only the clock tree and what follows, from the same
placement.

- r09 built the tree from the SLVT buffers of the same sizes. Register insertion
  fell to 268 to 325 ps at SS, but the macro branches, still LVT, arrived later
  against the faster registers, and nine macros lost their 20 ps lead at FF.
- r10 also made the macro clock buffers SLVT.

================================ ============ ============ ============
figure (clock report, extracted) r08 (LVT)    r09          r10
================================ ============ ============ ============
register insertion SS            334.8-381.4  268.2-324.7  266.0-320.6
register skew SS                 46.6 ps      56.5 ps      54.6 ps
macro clock pins SS, latest      338.6 ps     355.0 ps     334.5 ps
macros under 20 ps advance (FF)  5            9            10
setup at route, flow gate        +34.4 ps     n/a          +22.6 ps
hold at route, FF                +14.1 ps     n/a          +3.8 ps
SLVT share                       3.4%         n/a          4.0%
================================ ============ ============ ============

r10 meets the insertion target with 59 ps to spare, at 0.6 points of SLVT, and
we keep it. The macro advance is worse: the far south-west key macros (banks 4
and 5) and the replay macros now trail their input registers at FF by up to
67 ps, and hold repair pads those inputs instead (hold +3.8 ps at FF). The tap
choice of the clock step moves a tap up one level at most, which is not enough
for branches that long; repeaters on the far branches, or a second trunk into
the south row, are the next step. That stays open in signoff/pending.
