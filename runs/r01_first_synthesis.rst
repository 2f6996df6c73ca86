r01: first synthesis and the choice of LANES
============================================

We synthesized the whole design at the slow corner, with registers kept by name,
once at ``LANES = 4`` and once at ``LANES = 2``. The hierarchy was kept for modules
of over 2,000 gates so that each unit could be counted.

======================= ============ ============
unit                    LANES = 4    LANES = 2
======================= ============ ============
allocator               36,472       10,110
probe_compare           25,285       7,973
table_bank (8)          18,476       10,726
read_crossbar           15,950       7,930
sram_256x256 (8)        11,677       12,457
bank_arbiter            6,004        3,395
page engine units       about 27,000 about 27,000
whole design            166,985      98,738
registers               26,970       20,748
======================= ============ ============

The lane-dependent part grows faster than linearly, because the allocator and
the compare stage match every lane against every lane of both window slots and
of the previous group. At four lanes it is about 34,000 cells a lane against the
plan's 11,000, and the design passes the 110,000 cells that one sign-off run can
hold on this machine. ``LANES = 2`` comes nearest to the 80,000-cell estimate, so
we set it in the top. The planned size in the specification is corrected to
about 95,000 cells.

Synthesis estimated the clock missed by 145 ps at ``LANES = 2`` (ideal clocks),
on the path from the allocator's write-order register into the arbiter's buffer.
The probe core was still being pipelined at the time.
