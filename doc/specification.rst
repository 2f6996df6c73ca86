Specification
=============

STAVANGER-DICT is one of eight column-encoder slices in a columnar-storage offload
accelerator. It sits between the column shredder and the page assembler. It takes
values of up to 8 bytes from the shredder, builds a Parquet dictionary for each
column chunk, and sends RLE/bit-packed hybrid index pages, plain pages and the
dictionary page to the assembler. A page falls back to plain when the dictionary
stops paying, and the rest of its chunk then stays plain.

The block is flat, in ASAP7, at 1.175 GHz (0.851 ns) at SS, 0.63 V, 100 C. It holds
about 80,000 cells and 26 SRAM macros, with full scan, memory BIST and an IEEE 1149.1
TAP. What is seen at the ports and in the test registers, including the output
formats, is given in the interface specification. This document gives the design
behind it.

Names
-----

============================ ==========================================================
item                         name
============================ ==========================================================
top module, sign-off level   ``stavanger_dict`` (one level, flat)
sizing parameter             ``LANES``, 2 to 4, set to 2
clocks (SDC name = port)     ``clk``, ``tck``
modes                        ``func``, ``shift``, ``capture``, ``bist``, ``tap``
bench figures                ``FIGURE sustained_lane_pct``, ``FIGURE peak_lane_pct``,
                             ``FIGURE bist_cycles``
============================ ==========================================================

The plan put ``LANES`` at 4, by an estimate of 11,000 cells a lane. The first
synthesis gave 166,985 cells at 4 lanes and 98,738 at 2 (run r01), because the
compare and allocate stages match every lane against every lane of both window
slots and of the previous group, which grows faster than linearly. ``LANES`` is
therefore 2, which comes nearest the 80,000-cell estimate, and the planned size is
corrected to about 95,000 cells. At 2 lanes a beat is split into two groups in
consecutive cycles, slots 0 and 1 first. Figures in percent of peak are per lane,
so the throughput targets are unchanged.

Throughput
~~~~~~~~~~

At peak each lane takes one value a cycle. On uniformly hashed keys drawn from 512
distinct values the sustained rate must be at least 75% of peak. A simple model of
the two-group window below gives about 85% on 8 such pages, and serving one group at
a time gives about 59%. An index must resolve within 9 cycles of its input beat when
its group meets no bank conflict, and the allocator numbers a whole group in one
cycle.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

======= ========= ========================= =========================================
clock   period    corners                   domain
======= ========= ========================= =========================================
``clk`` 0.851 ns  setup SS 0.63 V 100 C,    datapath, macros, BIST engine
                  hold SS and FF
``clk`` 5 ns      as above                  scan shift (200 MHz)
``tck`` 20 ns     as above                  TAP only, asynchronous to ``clk``
======= ========= ========================= =========================================

Uncertainty is 25 ps for setup and 8 ps for hold on both clocks, with 5% OCV. The
stream port budgets are 340 ps on the ``s_axis_*`` ports and 425 ps on the
``m_axis_*`` ports (the assembler is farther away). Scan and TAP pins get 40% of their
clock's period. Ports are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF.

Resets
~~~~~~

Each reset clears its domain and the receiving side of the crossings into it,
and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - reset
     - minimum length
     - clears
     - leaves as it is
   * - ``rst_n``
     - 4 ``clk`` cycles. Assertion and release both pass ``reset_sync`` (two stages).
     - Every valid, state and count register of the datapath. Configuration returns
       to its defaults, the dictionary is emptied and the generation is 0. The stream
       handshake registers, the BIST engine's control (a run in progress stops) and
       the BIST done flag. The table is then swept for 256 cycles.
     - Memory contents other than the swept table, the BIST pass flag and result
       fields, the ``clk``-side start and abort synchronizers, and the TAP.
   * - ``trst_n``
     - 1 ``tck`` cycle. Asserted asynchronously, released through ``sync_2ff`` on
       ``tck``.
     - The TAP controller (to Test-Logic-Reset), the instruction register (IDCODE),
       the BIST_CTRL start and abort levels, and the done synchronizer on ``tck``.
     - The BIST engine, a run in progress, and everything on ``clk``.
   * - BIST run
     - From an accepted start until the table sweep after the run ends.
     - The same datapath state as ``rst_n``, with both streams closed. The open chunk
       and any packet in progress are lost.
     - The BIST engine and its results, and the TAP.

The 4-cycle minimum for ``rst_n`` covers a first sample lost to metastability in the
synchronizer and still keeps the internal reset high for at least two edges. One edge
clears the datapath registers, because they are all reset synchronously (no ASAP7
scan flop has an asynchronous reset). The internal reset is an ordinary ``clk`` path
at 0.851 ns to about 15,000 registers and is buffered by the repair step.

``s_axis_tready`` and ``m_axis_tvalid`` are driven from registers and are low in each
cycle in which the datapath is in reset. They change only on ``clk`` edges, so the
neighbouring slices never see an untimed change. A beat that transferred before the
internal reset took effect is lost with the rest of the state. After the release the
table is swept and ``s_axis_tready`` stays low until the sweep ends, so the first beat
can be accepted 256 cycles after the release at the earliest.

The ``clk``-side start and abort synchronizers have no reset and keep sampling during
``rst_n``. The engine's edge register loads the synchronized level during reset and for
4 cycles after the release, and the engine acts on neither level in that time. A start
level that is high, or that rises, during ``rst_n`` therefore never starts a run, and
``rst_n`` alone never restarts one. To run again, start is written 0 and then 1.

Crossings
~~~~~~~~~

============ ============= ================================================================
direction    signals       rule
============ ============= ================================================================
tck to clk   start, abort  Levels from TAP registers, each through a ``sync_2ff``.
                           The engine starts on a rising start while idle with abort low,
                           and aborts on a rising abort while it runs.
clk to tck   done          Through ``sync_2ff`` alone.
clk to tck   pass, fields  Written at least one ``clk`` cycle before done rises, held
                           until the next run starts, and captured by the TAP only under
                           the synchronized done. While it is 0, they capture as 0.
============ ============= ================================================================

Pass travels with the held fields and not through a separate synchronizer, so the
TAP never sees done with a pass that has not yet arrived. ``rst_n`` clears done only,
so nothing the TAP can read while it sees done changes under it. The paths between the
two clocks are not timed. Sign-off's clock-domain crossing check covers them.

Modes
~~~~~

=========== =========== ========================================= =========================================
mode        clk period  held by case analysis                     paths of interest
=========== =========== ========================================= =========================================
``func``    0.851 ns    ``scan_en`` 0, ``test_mode`` 0,           mission datapath, streams, TAP
                        BIST select 0
``bist``    0.851 ns    ``scan_en`` 0, ``test_mode`` 0,           BIST engine to and from the macros
                        BIST select 1
``tap``     0.851 ns    ``scan_en`` 0, ``test_mode`` 0            TAP pins and registers, both crossings,
                                                                  BIST select free
``shift``   5 ns        ``scan_en`` 1, ``test_mode`` 1            scan chains and scan pins
``capture`` 0.851 ns    ``scan_en`` 0, ``test_mode`` 1            functional paths with test gating,
                                                                  ``scan_out``
=========== =========== ========================================= =========================================

``tck`` is 20 ns in all modes. BIST select is the ``bist_sel`` register of
``mbist_controller``, which drives the input muxes of all 26 macro wrappers. With
``test_mode`` high the wrappers hold ``ce_in`` and ``we_in`` of all macros low, so scan
data cannot write a macro.

Pipeline
--------

A group is the set of values that the lanes take in one cycle. Edges are counted from
the input handshake.

==== =========== ==============================================================================
edge stage       work
==== =========== ==============================================================================
1    input       skid buffer, control-beat decode, width mask, slot valid, replay-buffer write
2    hash        H3 hash of each lane's 64-bit value to bank[2:0] and bucket[7:0]
3    arbitrate   one access per bank per cycle: writes first, then reads of the oldest two groups
4    macro       key and index macros sample the read address
5    capture     320 bits of read data registered at each bank
6    crossbar    bank-to-lane select, a distributed AND-OR along the band
7    compare     four-way key compare, valid and generation check, match against in-flight inserts
8    allocate    duplicates dropped, new values numbered, free way picked, overflow flagged,
                 index known
9    write       merged bucket words to the key and index macros (sampled here at the earliest),
                 heap staging row, index buffer
==== =========== ==============================================================================

An index is known at edge 8 when its group met no bank conflict, one edge inside the
9-cycle bound. An assertion in ``probe_core`` checks the bound for each such group.

Window
~~~~~~

The arbiter issues reads for the oldest two groups that are not yet fully read, so a
conflict in one group does not stop the next. The crossbar and compare stages hold a
320-bit lane register for each lane in each of the two window slots. Groups leave
compare and allocate in order.

Forwarding
~~~~~~~~~~

The table macros are single-port and have no write mask, so an insert writes the
whole bucket word. A read sampled at edge ``e`` sees all writes sampled before ``e``.
A group therefore reads a stale word when an older group's insert into the same bucket
lands at or after its read, which at full rate is the case for the five younger
groups. The design corrects the word as follows.

* Compare matches each lane's bank, bucket and value against the lanes of the
  previous group, whose allocation is not yet registered when compare runs, and
  against the in-flight insert buffer, which holds the inserts of older groups, each
  tagged with the edge at which its write lands.
* Every way of the read word that fails the valid and generation check is cleared
  (key, index, generation and valid set to 0) before anything is ORed into it.
* The in-flight inserts to the lane's bucket whose writes landed at or after its read,
  and the previous group's registered ways, keys and indices, are then ORed in. Only
  then does allocate pick free ways, check for a full bucket and merge the group's
  inserts into one write.

Clearing the stale ways first matters. A stale way counts as free, so an in-flight
insert can sit in a way whose old contents the younger group still reads. ORing onto
those old contents would corrupt key, generation and index together.

An insert stays in the buffer until every lane held in the window was read after the
insert landed. Writes to one bank land in group order, so a later merged word always
contains the earlier one. When the buffer is full the arbiter issues no new reads.

A new column chunk increments the 4-bit generation, so the table needs no clearing
between chunks. The table is swept after ``rst_n``, after a BIST run and when the
generation wraps from 15 to 0. A sweep writes 0 to the index word of each bucket in
all eight banks in parallel, 256 cycles in all.

Memories
--------

The macro Liberty is typical only. We time it with a 10% derate, and each figure
below that rests on it is an estimate. Clock-to-output is 218 ps and setup and hold
are 50 ps each, before the derate.

=============== ===================== ====== ======== ==================================================
use             macro                 count  numbers  organisation
=============== ===================== ====== ======== ==================================================
keys            ``fakeram7_256x256``  8      0-7      macro ``b`` is bank ``b``, word = bucket,
                                                      way ``w`` in bits [64w+63:64w]
indices, valid  ``fakeram_256x64``    8      8-15     macro ``8+b`` is bank ``b``, way ``w`` in
                                                      bits [16w+15:16w]
value heap      ``fakeram_256x128``   4      16-19    row ``r`` holds entries 8r to 8r+7, macro ``m``
                                                      entries 8r+2m (low half) and 8r+2m+1
replay buffer   ``fakeram_256x128``   4      20-23    page buffer ``p`` in macros 2p and 2p+1, word
                                                      ``a`` holds values 4a to 4a+3, low two in 2p
index buffer    ``fakeram_256x64``    2      24-25    page buffer ``p`` in macro ``p``, word ``a`` holds
                                                      indices 4a to 4a+3 as 16-bit fields
=============== ===================== ====== ======== ==================================================

An index-word way holds the valid bit in bit 15, the generation in bits [14:11] and
the index in bits [10:0]. A key way holds the cleared 64-bit value. The numbers are
the ones that BIST reports. In the RTL, bank ``b`` is ``gen_bank[b].u_bank`` inside
``probe_core``, with ``u_key`` and ``u_index``, and the macro in each wrapper is
``u_macro``.

The heap holds up to 2,048 entries of 8 bytes. New entries are gathered in a staging
row of 8 and written a row at a time. The staging row is written out before any heap
read-out starts.

The replay and index buffers are addressed by value count divided by four, not by
beat. A packing register in front of each gathers valid values into whole words, so
a page of 1,024 values fills exactly 256 words however many of its beats are partial.
Each buffer holds two pages. One is filled while the other is decided, encoded or
replayed, and the input stalls when the next page finds no free page buffer.

Units
-----

======================== ==================================================================
unit                     function
======================== ==================================================================
``probe_core``           Table lookup. One result a group, in group order, never stalled.
``lane_hash``            H3 hash of each lane's value to bank and bucket.
``bank_arbiter``         One access per bank per cycle: writes first, then reads of the
                         oldest two groups, lower lane first. Same-bucket reads in one
                         cycle share the access. Holds the in-flight insert buffer.
``table_bank``           One bank: ``sram_256x256`` for keys, ``sram_256x64`` for index
                         words, read capture at the channel mouth. Eight instances.
``read_crossbar``        Bank-to-lane select of 320-bit words for both window slots.
``probe_compare``        Four-way compare, valid and generation check, match against the
                         previous group and the in-flight inserts.
``allocator``            Stale-way clear, forwarding merge, duplicate drop, numbering of
                         the whole group, free-way pick, full-bucket and entry-limit
                         check, merged write, heap entries.
``page_engine``          Stream side, buffers and page logic.
``stream_input``         Skid buffer, control-beat decode, width mask, page length check,
                         groups to the probe core, replay packing.
``config_registers``     Width, ratio and entry limit, applied in stream order.
``value_heap``           4 x ``sram_256x128``, staging row, dictionary read-out.
``replay_buffer``        4 x ``sram_256x128``, two page buffers of 1,024 values.
``index_buffer``         2 x ``sram_256x64``, two page buffers of 1,024 indices.
``size_estimator``       Encoded size of the open page against its plain size.
``page_controller``      Chunk state, generation, fallback and cut-back, page order,
                         stalls at control beats and chunk end, sweep requests.
``hybrid_encoder``       RLE/bit-packed runs from the index buffer.
``plain_packer``         Plain and dictionary payload at the configured width.
``stream_output``        Descriptor, payload and status beats onto ``m_axis``.
``mbist_controller``     March engine for all 26 macros, start and abort synchronizers,
                         result registers, datapath hold during a run.
``jtag_tap``             TAP controller, IR, IDCODE, BYPASS, BIST_CTRL, BIST_STATUS.
``sram_256x256/128/64``  Macro wrappers: BIST mux on every input, ``test_mode`` gating of
                         ``ce_in`` and ``we_in``, read capture register, BIST comparator.
``clock_gate``           ``ICGx1`` with test enable from ``scan_en``.
``sync_2ff``             Two-stage synchronizer.
``reset_sync``           Reset synchronizer for assertion and release.
======================== ==================================================================

The first column is the plan's estimate at ``LANES`` = 4. The second is the first
synthesis at ``LANES`` = 2 (run r01), with the hierarchy kept for counting.

=========================================================== =========== ===========
units                                                       plan, 4     r01, 2
=========================================================== =========== ===========
table banks with their wrappers                             20,000      26,400
``read_crossbar``, two window slots                         17,000      7,900
``probe_compare`` and forwarding                            10,000      8,000
``allocator`` and write merge                               10,000      10,100
heap, replay and index buffers with their wrappers          8,000       12,500
estimator, page controller, encoder, packer, output         8,000       22,900
input, configuration, hash, arbiter                         6,000       7,600
``mbist_controller``, ``jtag_tap``                          3,000       1,200
top-level buffers and glue                                  \-          2,300
total                                                       82,000      98,738
registers                                                   15,000      20,748
=========================================================== =========== ===========

The memory wrappers hold a 256-bit read capture register, the BIST mux and the
comparator for each macro, about 2,000 cells for a key macro, which the plan did
not count. The page engine's packing registers and output queues (6,400 cells in
queues alone) take most of the rest of the difference.

Hold buffers at the macro inputs come on top in layout, at most one for each of the
3,972 macro inputs (266 on each key macro, 138 on each 256x128 and 74 on each
256x64).

Dictionary and estimator
------------------------

The dictionary rules, the fallback causes and their codes are given in the interface
specification. The estimator keeps, for the open page, the run headers, RLE runs and
bit-packed blocks as the indices are made, and the entries the page added. At close,
with ``b`` the bit width from the dictionary size then, the encoded size is
``1 + H + R * ceil(b/8) + G * b + W * added`` bytes (``H``, ``R`` and ``G`` as in the
interface specification) and the plain size is ``W * values``.

==================== ======================================================= ==============
rule                 condition                                               cause code
==================== ======================================================= ==============
full bucket          a new value finds no free way                           1
entry limit          a new value would pass the entry limit (at most 2,048)  2
ratio, at close      ``100 * encoded > ratio * plain``, page not empty       3
==================== ======================================================= ==============

The ratio is a percentage of the plain size (0 is taken as 100). After reset it is
100% and the entry limit is 2,048. A fallback loads the entry count with its value at
page start, sends the dictionary page with those entries, replays the page plain from the
replay buffer and keeps the rest of the chunk plain. The heap read-out takes at most
512 beats (2,048 entries of 8 bytes), and the input stalls while it runs.

The index read-out of a page starts at its close, because the bit width is known only
then. It reads 4 indices a cycle while the next page fills the other index buffer at
the same rate, so it has no slack at full throughput. It must never pause except
under output backpressure.

Output
~~~~~~

The output stream carries index pages, plain pages, dictionary pages and status
beats. Each page is a descriptor beat and its payload, and pages leave in the order in
which their input pages closed. The formats of the descriptor, the hybrid index
payload, the plain and dictionary payloads and the status beat are given in the
interface specification, section "Output stream".

Where requests meet
-------------------

========================= ==================================================================
case                      outcome
========================= ==================================================================
same bucket, one group    Reads share one access. Duplicates take the index of the lowest
                          lane. New values take the lowest free ways in lane order and go
                          out as one merged write. The first new value that finds no free
                          way sets cause 1.
same bucket, next group   The younger group sees the older group's ways through the
                          previous-group match. A repeat hits without a stall, and a new
                          value takes another way.
same bucket, window       Older inserts come from the in-flight buffer by bank and bucket,
                          after the stale ways are cleared. The result is as if all writes
                          had landed before the read.
bank conflict             Lanes in one bank at different buckets are read in successive
                          cycles, writes first, then the older group, then lower lanes.
                          Only timing changes. Writes of one group to two buckets of one
                          bank land one cycle apart.
page close and overflow   An overflow in the page's last group gives cause 1 or 2, not the
                          ratio. The ratio is checked only for a page that closed without a
                          failure.
later page fails first    Pages are decided in order. If the earlier page falls back on
                          ratio, the later one is plain with cause 0, and what it added is
                          discarded with the cut-back. If the earlier page passes, the later
                          page falls back with its cause.
chunk end                 The control beat waits until every earlier page is decided and
                          sent. Then the dictionary page goes out (dictionary mode), the
                          generation increments, and on a wrap the table is swept. No
                          forwarding or heap write crosses the boundary.
control beat and data     A control beat between pages waits as above and takes effect in
                          stream order. One inside an open page is dropped and sets the
                          protocol error flag.
heap write and read-out   The read-out starts only after the staging row is written and no
                          insert is in flight.
empty page                No ratio check. In dictionary mode its index page holds the
                          bit-width byte alone. In plain mode the payload is empty.
BIST start in traffic     Accepted if the engine is idle. The datapath is held in reset from
                          the start until the sweep after the run, both streams close at
                          once, the open chunk and any packet in progress are lost, and
                          configuration returns to its defaults. The upstream must resend
                          the chunk.
start and abort together  Written in one Update-DR, their order on the ``clk`` side is
                          free. Either no run starts, or a run starts and is aborted (done,
                          no pass, macro 31).
start during ``rst_n``    Ignored, as is a start that rises in the 4 cycles after the
                          release.
``rst_n`` during a run    The run stops without done, so the TAP reads the status as 0
                          until a later run ends.
========================= ==================================================================

Test
----

Scan
~~~~

All ``clk`` registers are scanned, in 16 chains. The longest chain is at most 1%
longer than the shortest, which at about 15,000 registers is about 9 flops in 940.
A shift load takes about 4.7 us at 200 MHz. Chains are stitched by placement after the
first global placement, with a ``DLLx1`` lockup latch wherever a chain passes between
clock-tree branches. The TAP registers on ``tck`` stay out of the chains because they
control the test. ``scan_out`` is driven low until the chains are stitched.

Stage registers, the staging rows and the BIST engine are clock-gated through
``clock_gate`` (``ICGx1``). Its test enable comes from ``scan_en``, so the gated flops
shift.

Memory BIST
~~~~~~~~~~~

The engine runs at ``clk`` on all 26 macros in parallel. The march is the 14N test of
Abraham, *Test Generation Algorithms and Emulation for Verification* (Verification of
Digital Systems, lecture 14, sections "Functional Fault Model for Memories" and
"Example March Test for Memories"), which covers stuck-at, transition, coupling and
decoder faults. It runs over the logarithmic data backgrounds of the same lecture's
"Data Storage and Transfer Tests", extended to 256 bits: solid, then alternation at
128, 64, 32, 16, 8, 4, 2 and 1 bits. Narrower words take the low bits. The element
order, background encoding and failure report are given in the interface
specification.

The bench counts ``FIGURE bist_cycles`` from the TAP's start to the first status read
that shows done, polling back to back.

====================================================== ==================
step                                                   ``clk`` cycles
====================================================== ==================
start level through synchronizer and edge register     4
march, 14 x 256 x 9 operations                         32,256
pattern held for the last check at each background     27
done through the ``tck`` synchronizer (3 ``tck``)      71
one status poll, 28 ``tck`` (560 ns)                   658
total                                                  33,016
limit                                                  35,000
====================================================== ==================

The TAP has a 4-bit instruction register with IDCODE, BYPASS, BIST_CTRL and
BIST_STATUS, as given in the interface specification.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

============================ ===============================================================
item                         derivation
============================ ===============================================================
macros                       8 x 2,793 + 8 x 1,404 + 10 x 702 = 40,600 um2
cells                        13,900 um2 at ``LANES`` = 2 (synthesis, run r03)
core at 63% utilization      (40,600 + 13,900) / 0.63 = 86,500 um2 with scan flops
outline                      319.4 x 278.6 um, aspect 1.15 (at most 1.3)
macro rows                   2 x 84 um
band                         278.6 - 2 x 84 = 110.6 um
============================ ===============================================================

The first synthesis gives the real cell area, and the floorplan script derives the
outline from it.

SRAM read stage
~~~~~~~~~~~~~~~

The read takes 218 ps x 1.10 = 240 ps (estimate). Out of 851 - 25 = 826 ps this leaves
586 ps for at most 90 um of wire and the capture register's setup, so nothing but that
register follows the macro. The crossbar gets a cycle of its own because it spans the
band. Compare and allocate are the deepest stages, at about 13 gate levels at SS. They
get LVT or SLVT cells first, within the 35% SLVT cap. The spare ninth cycle of the
index bound can split allocate if placed timing asks for it.

Clock tree
~~~~~~~~~~

================================ ===========================================
item                             figure
================================ ===========================================
insertion limit, SS, func, bist  380 ps
planned insertion                330 ps (LVT tree, clock wires on M5 and up)
margin                           50 ps
macro clock-pin slew             at most 60 ps
macro clock advance at FF        at least 20 ps
================================ ===========================================

Each macro clock pin sits at the far end of its pin edge, 84 um up the channel, and
needs a buffer beside it for the 60 ps slew. If the macro branch tapped one level
above its input registers, the macro clock would arrive with them. At FF the macro
needs 50 x 1.10 + 8 = 63 ps of hold (estimate), while a scan flop and the BIST mux give
about 67 ps. The 4 ps left is less than the OCV on the clock branches. The macro
branch therefore taps the tree two levels above the registers beside the macro, so
that the macro clock leads them by at least 20 ps at FF, which leaves about 24 ps of
hold margin. The advance costs the macro input path
20 ps of setup, which the registered inputs afford. It is measured at FF by the
project's clock report, because FF is where the hold margin is thinnest.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the larger of full insert load and parallel
BIST, which is 2.4% (16.8 mV at 0.7 V typical) at 1 times. The macros count 7 mW
(256x256), 4 mW (256x128) and 2.5 mW (256x64), 113 mW in all. Logic adds 50 to 60 mW.

Each rail's bumps lie on a 50 um grid with 16 um pads on M9. The block origin sits on
a VSS site, so VSS is at (50i, 50j) um and VDD at (25 + 50i, 25 + 50j) um in block
coordinates. Every pad that overlaps the die feeds it over the part of the pad inside
the die, and each rail's drop is reported separately. With the origin elsewhere, the
VSS sites along two edges fall partly or wholly off the die, and one corner is fed from
far away.

Channels and band
~~~~~~~~~~~~~~~~~

A key macro has 522 signal pins (256 write data, 256 read data, 8 address, ``ce_in``
and ``we_in``), so a channel between two key macros carries 1,044 signals. The vertical
layers give 27.8 tracks/um (M3), 20.8 (M5) and 15.6 (M7).

============== ======= ================= ============================================
channel        width   vertical tracks   signals
============== ======= ================= ============================================
key (K/K)      23 um   1,476             1,044
index (I/I)    12 um   770               552 (two stacked pairs, 4 x 138)
heap, replay   12 um   770               532 (2 x 266)
============== ======= ================= ============================================

In a key channel the straps, the clock branch and pin access take a part of the
tracks, so some of the escape runs over the key macros on M5 and M7.

The band carries the lane buses of both window slots (2 x 4 x 320 = 2,560 wires) and
the write-back buses (4 x 320 = 1,280), about 3,800 horizontal wires. In 88 um, M4
(48 nm) and M6 (64 nm) give 3,208 tracks, so part of the buses must use M2 between the
cell rows. Cell density in the band is low (about 11,000 um2 of cells in 41,400 um2
outside the macros). We judge its congestion at the first global route.

Floorplan
---------

The data flows west to east along a central band. The table banks sit in a north and
a south macro row, and each macro's pin edge faces a channel that opens into the band.

.. code-block:: text

                         north: clk  rst_n  tck
    +--------------------------------------------------------------------+
    | K0 | K1  I0/1 | I2/3  K2 | K3   H0 | H1   H2 | H3                   |  north row, 84 um
    |                                                                    |
   W| input  hash  arbiter  crossbar  compare  allocate  encoder  output |E
    |                                                           B0/B1   |  band, 88 um
    |                                                                    |
    | K4 | K5  I4/5 | I6/7  K6 | K7   R0 | R1   R2 | R3                   |  south row, 84 um
    +--------------------------------------------------------------------+
                         south: scan, test_mode, TAP

K is a key macro, I an index macro (two stacked), H the heap, R the replay buffer and
B the index buffer. A bar marks a channel. A row is 4 x 33.25 + 6 x 16.72 + 2 x 23 +
3 x 12 = 315 um of macros and channels, in a core 320 um wide, which leaves about
5 um for the gaps between macro groups. The index buffer sits at the east end of the
band with its pins facing the encoder. Read capture and address registers sit at the
channel mouths.

Each macro has all its pins on one vertical edge on M4, with read data at the low end
and the clock pin at the far end. North-row macros are R0 or MY and south-row macros
MX or R180, so read data lands at the end nearest the band and each pin edge faces its
channel.

================ ======================================= ======= =========
side             pins                                    count   layer
================ ======================================= ======= =========
west             ``s_axis_*``                            293     M4
east             ``m_axis_*``                            293     M4
south            ``scan_en``, ``test_mode``,             38      M5
                 ``scan_in``, ``scan_out``, TAP
north            ``clk``, ``rst_n``, ``tck``             3       M5
================ ======================================= ======= =========

Stream pins are placed within the span of the band, because the macro rows fill the
rest of the west and east edges.

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps over cells
and macros (macro pins are M4 stripes), sparse M7 straps, and M8 and M9 straps under
the bump columns. The M5 and M7 straps over the key macros leave room for the channel
escape.

The clock enters at the north edge and runs a trunk down the K2/K3 channel, the one
nearest the middle of the north row, to a tree in the band. Branches run up and down
the channels to the macro clock pins.

Protocol models
---------------

Two Murphi models run by ``make model`` check ownership, data, order and deadlock.

* ``probe_pipeline`` runs the probe pipeline cycle by cycle with two lanes, one bank
  with two buckets of two ways (so that reads conflict and writes queue), three values,
  two generations with stale ways, the two-group window, single-port banks and the
  planned write latency. It holds only the stalls and bypasses stated above.
* ``page_protocol`` runs the messages between page close, probe results, estimator
  decision, fallback, replay, chunk end, control beats and output. A message that a
  state does not expect is an error.

The models leave out hashing, value widths, BIST and the size arithmetic. In
``page_protocol`` the ratio decision at page close is a free choice. Each
counterexample becomes a bench test, and the run records give what the models found.

Verification
------------

A Python reference model gives the output stream bit for bit for any input stream,
and the self-checking testbench compares the design against it in at most 12 runs.
The testbench runs each reset at its minimum length, alone and together, in
mid-traffic and in each cycle of a transfer between the clocks, with an access in the
first cycle after each reset ends. The design review table lists the run that covers
each finding.
