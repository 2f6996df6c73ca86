Run r24: the router at its default seed
=======================================

Since the first routes, ``flow/config.mk`` set the detailed router's seed to 7,
with the note that the default seed had left a short on M6 in the band at two
lanes, which stopped the extraction of the final report. No run record
held the short or its cause, so any later change to the layout could have brought
it back unseen. We rebuilt the flow with the default seed to find it.

The released flow at the default seed
-------------------------------------

A clone of ``fea9800`` (the flow of r23) with only the seed line removed was
built from synthesis to GDS at four threads in its own build folder, in 5.2
minutes. Everything up to the detailed route is that of r23: the clock tree DEF
is r23's byte for byte. The detailed router ran to its 10th optimization
iteration, where r23's stopped after the 6th, and ended clean: one metal spacing
violation on M6 after the 9th iteration, none after the 10th ("Tools", section
"Log excerpts", item "r24 at the default seed").

The final report extracted all 124,887 nets, and the flow gate found
no failure, with the same slacks as r23 (+20.7 ps setup at SS, +9.0 ps hold at
FF, estimated by the layout tool). The routed wire is 1,960,095 um against r23's
1,960,106 um.

The commit that brought the seed in
-----------------------------------

The note came with commit ``53e5cb0``, the first one with the routing stage. We
rebuilt that commit with the seed line removed, at four and at eight threads, to
routed DEF. Both builds gave the same routed DEF and ended with four spacing
markers on M4 and no short. The router warned that four pins, the first
``rd_out[0]`` of ``u_probe.gen_bank[7].u_bank.u_index.u_macro``, could be
entered only through or beside a routing blockage, and left four metal spacing
violations on M4, the first at (109.29, 43.03) um, at pins or wires hemmed in by
obstructions or supply wires ("Tools", section "Log excerpts", item "53e5cb0
without the seed").

Those four markers sit at the pins of the index macros of that floorplan, and the
router counts them as belonging to the cells and the grid, not to its wires. The
M6 short was therefore seen on a working copy before that commit, whose layout we
can no longer rebuild, and its cause is unknown. It could not be tied to the
grid, the blockages, the settings or the router.

Decision and r24
----------------

A seed kept for a fault that does not occur hides nothing that we can name, and
the flow gate fails any router violation or short in CI. The seed line was
removed (commit ``03fe86f``), and r24 is r23's flow at the default seed. The
whole sign-off run rec24 on r24 (``signoff run --record``, run in the clone of the
rebuild) gave SIGNOFF PASS with 28 checks passed and wrote ``signoff.csv``, which
the release bars of 1.0.1 compare with. The clock report of r24 passed with the
same macro leads as r23.

=================================== ================ ================
figure                              r23 (full5)      r24 (rec24)
=================================== ================ ================
last router iteration, violations   6th, 0           10th, 0
setup at SS                         +23.6 ps         +25.6 ps
hold at FF                          +11.5 ps         +11.8 ps
placed cells                        120,642          120,642
routed wire                         1,960,106 um     1,960,095 um
BIST power                          185.9 mW         185.9 mW
IR drop VDD, VSS                    1.24%, 1.70%     1.24%, 1.70%
least macro lead at FF              11.6 ps          11.6 ps
=================================== ================ ================

The release run of 1.0.1 is described in the record "Run r24: release 1.0.1".
