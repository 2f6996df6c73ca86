r02: first full-size placement and global route
===============================================

The first placement of the real RTL (``LANES = 4``, before the choice of r01) on
the designed floorplan: 26 macros in a north and a south row, 319.4 x 324.5 um
core at 63% from the synthesized area, 16 scan chains of 1,602 to 1,603 flops.

====================== ==================
figure                 value
====================== ==================
cells after placement  214,566 (no taps)
utilization            65.7%
WNS / TNS placed       -469 ps / -1,099 ns
after global route     -555 ps / -1,394 ns
overflow               19,521
====================== ==================

The worst path ended at ``u_probe.u_compare.cmp_found_index``, arriving at
1,253 ps against 784 ps required. Overflow sat on M4 (7,992) and M6 (7,043)
over the band, where the four lanes' buses of both window slots run east.

The cause of both is the lane-dependent logic of r01. The next runs take
``LANES = 2``, which halves the band's buses, and the probe core's compare and
allocate stages are being split for timing.
