r04 and r05: two timing rounds
==============================

Round one (commits c5662ae, c74e6b5, f4a1fd7, 2cb21f0) answered r03 unit by unit.
Each memory wrapper now registers the BIST controls on entry and reduces its
comparator in 16-bit parts; the input stage drives the group from registers; the
encoder takes its run starts from registered flags; the compare stage registers
16-bit part matches and the allocator joins them. The layout flow times
``scan_en`` and ``test_mode`` over five cycles, since every sign-off mode holds them.

r04 placed at -74 ps with 35 failing endpoints. Three causes were left:

- the input stage's group handshake selected 128 bits of the next part (-74 ps),
- a replay macro's write data behind one polarity register per 64 bits, whose
  repair buffers formed a chain of six inverters (-57 ps),
- the compare parts behind the broadcast background, which arrives after 560 ps
  of wire (-31 ps).

Round two (060886d) made the part select a function of registers, copied the
write polarity per 16 bits, and gave the background registers two cycles. The
background changes only at a switch of background, with no access or compare in
the cycle after; an assertion in ``mbist_controller`` checks that in every bench
run.

============ ============ ============ =========== ==========
run          WNS placed   TNS placed   WNS global  overflow
============ ============ ============ =========== ==========
r03          -149 ps      -14.3 ns     -176 ps     1,495
r04          -74 ps       -0.95 ns     -102 ps     195
r05          +6 ps        0            -64 ps      170
============ ============ ============ =========== ==========

r05 meets the placed target of -43 ps. Its global route still misses by 64 ps
(TNS -92 ps) with 170 overflowing tiles, 122 of them on M6 over the band; both
are judged again after the clock tree.
