Specification
=============

STAVANGER-DICT is one of eight column-encoder slices in a columnar-storage offload
accelerator. It sits between the column shredder and the page assembler. It takes
values of up to 8 bytes from the shredder, builds a Parquet dictionary for each
column chunk, and sends RLE/bit-packed hybrid index pages, plain pages and the
dictionary page to the assembler. A page falls back to plain when the dictionary
stops paying, and the rest of its chunk then stays plain.

The block is flat, in ASAP7, at 1.175 GHz (0.851 ns) at SS, 0.63 V, 100 C, and
since release 1.2 also in a 1.25 GHz grade (0.800 ns) of the same RTL and
outline (section "Speed grade 1.25 GHz"). It holds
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
sizing parameter             ``LANES``, 2 or 4, set to 2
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
corrected to about 93,000 cells. Since release 1.1, synthesis turns shared
register enables into clock gates in place of their multiplexers, and the
netlist has 84,524 cells (sign-off run rec27). At 2 lanes a beat is split into two groups in
consecutive cycles, slots 0 and 1 first. Figures in percent of peak are per lane,
so the throughput targets are unchanged. ``LANES`` = 3 is not a size of the block.
The input then splits each beat's four slots into groups of 3 and 1, so peak is 67%
of one value per lane per cycle and the 512-value workload sustains 65%, below both
targets (run record "The bench at LANES = 3 and 4").

Throughput
~~~~~~~~~~

At peak each lane takes one value a cycle. At ``LANES`` = 2 the input takes a beat
every two cycles without a wait, page turns included. At ``LANES`` = 4 it takes a beat
every cycle between page turns. From the third page on it stops after the new page's
second beat, for up to 17 cycles at every second turn and for 1 cycle at the others,
while the index buffer is read out. Peak is the rate between these waits. The
bench's peak case, three conflict-free pages of 1,024 values, meets one such wait of
17 cycles and runs at 97.8% of peak. On uniformly hashed keys drawn
from 512 distinct values the sustained rate must be at least 75% of peak. A simple
model of the two-group window below gives about 85% on 8 such pages, and serving one
group at a time gives about 59%. An index must resolve within 9 cycles of its input beat when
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
so nothing the TAP can read while it sees done changes under it. The constraints
bound every path between the two clocks to one mission period (851 ps, 800 ps in the
1.25 GHz grade) with no hold check, and the chip's constraints keep that bound.
Sign-off's clock-domain crossing check covers the synchronizers.

Modes
~~~~~

=========== =========== ========================================= =========================================
mode        clk period  held by case analysis                     paths of interest
=========== =========== ========================================= =========================================
``func``    0.851 ns    ``scan_en`` 0, ``test_mode`` 0            mission datapath, streams, TAP
``bist``    0.851 ns    ``scan_en`` 0, ``test_mode`` 0            BIST engine to and from the macros
``tap``     0.851 ns    ``scan_en`` 0, ``test_mode`` 0            TAP pins and registers, both crossings
``shift``   5 ns        ``scan_en`` 1, ``test_mode`` 1            scan chains and scan pins
``capture`` 0.851 ns    ``scan_en`` 0, ``test_mode`` 1            functional paths with test gating,
                                                                  ``scan_out``
flow        0.851 ns    none                                      layout, so that shift paths also get
                                                                  hold repair
=========== =========== ========================================= =========================================

The constraints select the mode by ``SIGNOFF_MODE``, and the layout flow reads
them with none set. BIST select is held in no mode. It is the ``bist_sel``
register of ``mbist_controller``, copied inside each of the 26 macro wrappers,
and with it free both the mission and the BIST paths into every macro are timed
in ``func`` and ``bist`` alike. ``func``, ``bist`` and ``tap`` therefore read
the same constraints, and differ only in which paths their reports are read for.

``tck`` is 20 ns in all modes. With ``test_mode`` high the wrappers hold ``ce_in``
and ``we_in`` of all macros low, so scan data cannot write a macro.

Pipeline
--------

A group is the set of values that the lanes take in one cycle. At ``LANES`` = 2 a beat
gives two groups, and the second is taken one edge after the first. Edges are counted
from the input handshake (edge 0), for a group that meets no bank conflict.

==== =========== ==============================================================================
edge stage       work
==== =========== ==============================================================================
0    input       skid buffer and beat register, width mask, control-beat decode, page framing
1    hash        probe handshake, H3 hash of each lane's value into the two-entry input buffer
2    window      group moves into a free window slot
3    arbitrate   one access per bank into the bank's access registers, the group leaves the
                 window with its last read
4    macro       key and index macros sample the read
5    capture     320 bits of read data registered in the wrappers
6    crossbar    bank-to-lane select into the slot's lane register, way liveness (valid and
                 generation) taken
7    compare     stale ways cleared, 16-bit part matches for each table way and each forwarded
                 way, lane relations with the group and the previous group
8    allocate    part matches joined, found index picked, the whole group numbered, free ways,
                 overflow, results and heap entries registered
9    merge       bucket words completed with the inserts of this group and the previous one,
                 into a write register
10   write       write granted into the access registers, sampled by the macros at edge 11
==== =========== ==============================================================================

The hash has no register of its own. The input buffer loads straight from it and so
serves as the hash stage, and ``grp_ready`` comes from registers (buffer not full, no
sweep running).

The first group of a beat gives its indices at edge 8, which is 7 edges after its
probe handshake. The second group is taken one edge later and gives them at edge 9.
Both meet the 9-cycle bound. The bucket words are merged in the cycle after allocate,
which the indices do not wait for. An assertion in ``probe_core`` checks that every
group that waited neither in the input buffer nor in the window gives its results at
most 8 edges after its probe handshake.

Window
~~~~~~

The input buffer holds up to two groups while both window slots are taken. Its head
moves into the slot of the oldest group on the edge where that group leaves, so a full
window refills without a gap. The arbiter serves the two groups in the window and
chooses one access per bank and cycle:

* Writes go first, from the older write register and then the lower lane. A bank with
  a pending write serves no read.
* Reads of the older group go before those of the younger, and lower lanes before
  higher ones. Lanes that read the same bank and bucket share one access.
* A window lane that has read a bucket while a write to that bucket is pending reads
  it again after the write has issued. A group leaves the window with its last read, so
  a read can only miss writes issued after its group has left.

Each lane has a 320-bit lane register in each window slot, loaded through the crossbar.
Groups leave the window, compare and allocate in order.

Two write registers take turns, one for each group. Every distinct bucket of a group
can need one write, and the arbiter keeps for each bank the last edge at which the
groups already out could still write. A write throttle holds a group in the window
until the write register that it will reuse, that of the group two exits back, has
issued its last write. An assertion in ``allocator`` checks that a write register is
empty when it is loaded again.

Forwarding
~~~~~~~~~~

The table macros are single-port and have no write mask, so an insert writes the
whole bucket word. A group's read misses the inserts of older groups whose writes
issue after it has left the window. Two paths correct the word:

* The previous group, which allocates in the cycle before this one, is matched lane by
  lane on value and on bank and bucket. Its inserts are not yet in the forwarding
  entries when this group is compared.
* The forwarding entries hold the inserts of the last six groups allocated
  (``6 x LANES`` entries), each with bank, bucket, way, key and index. They are matched
  by bank and bucket one stage before compare.

Compare clears every way of the read word that fails the valid and generation check
(key, index, generation and valid set to 0) before anything is ORed into it. The
forwarded ways are then ORed in. A forwarded insert takes only a way that was free in
this group's read, so the value is matched against the table ways and the forwarded
ways apart, and compare registers a match for each 16-bit part of each way.

Allocate joins the four part matches of each way and takes the index of the way that
holds the value. A value that the previous group also holds takes the index given
there. New values are numbered in lane order, the whole group in one cycle, and take
the free ways in order after those that earlier lanes and the previous group took in
the same bucket. The full-bucket and entry-limit checks follow from the same counts.
In the next cycle the inserts of the group and of the previous group are merged into
the compared word. Lanes of one bucket share one write, made by the lowest of them.

Clearing the stale ways first matters. A stale way counts as free, so an in-flight
insert can sit in a way whose old contents the younger group still reads. ORing onto
those old contents would corrupt key, generation and index together.

An entry forwards from its allocation until 4 edges after its write has issued. By
then every group that left the window before the write issued has been compared, and
every later group has read the bucket after the write, because of the re-read rule.
Writes to one bank issue in group order, so a later merged word always contains the
earlier one. The entries are dropped when the generation changes and during a sweep.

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
                         Table sweep.
``lane_hash``            H3 hash of each lane's value to bank and bucket.
``bank_arbiter``         Input buffer, the two-group window, one access per bank per
                         cycle with writes first, re-reads behind pending writes, and the
                         write throttle.
``table_bank``           One bank: ``sram_256x256`` for keys, ``sram_256x64`` for index
                         words, read capture at the channel mouth. Eight instances.
``read_crossbar``        Bank-to-lane select of 320-bit words for both window slots.
``probe_compare``        Stale-way clear, part matches against table and forwarded ways,
                         lane relations with the group and the previous group.
``allocator``            Duplicate drop, numbering of the whole group, free-way pick,
                         full-bucket and entry-limit check, word merge, write registers,
                         forwarding entries, heap entries.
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
512 beats (2,048 entries of 8 bytes). At a fallback the input is not stalled for it,
because from the decision on the chunk is plain and nothing more is inserted. At a
chunk end the input waits until it has ended.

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
                          lane. New values take the free ways in lane order and go out as
                          one merged write. The first new value that fails sets the cause
                          (2 if it meets the limit, else 1), and no later lane is added.
same bucket, next group   The younger group takes the older group's ways and indices through
                          the previous-group match. A repeat hits without a stall, and a new
                          value takes the next free way.
same bucket, window       Inserts of the six groups before come from the forwarding entries
                          by bank and bucket, after the stale ways are cleared. A lane that
                          read the bucket while a write to it was pending reads it again.
                          The result is as if all writes had landed before the read.
bank conflict             Lanes in one bank at different buckets are read in successive
                          cycles, writes first, then the older group, then lower lanes. A
                          bank with a pending write serves no read. Only timing changes.
                          Writes of one group to two buckets of one bank issue one cycle
                          apart.
write register reuse      A group stays in the window until the write register it will
                          take has issued its last write. Only timing changes.
page close and overflow   An overflow in the page's last group gives cause 1 or 2, not the
                          ratio. The ratio is checked only for a page that closed without a
                          failure and holds a value.
later page fails first    Pages are decided in close order, and a failure of a later page
                          waits in its record. If the earlier page falls back, the later one
                          is plain with cause 0, even when one of its own values failed,
                          and what it added is discarded with the cut-back. If the earlier
                          page passes, the later page falls back with its cause.
chunk end                 The control beat waits until no page is held and the output is
                          empty. Then the dictionary page goes out (dictionary mode), and the
                          input stays held until it has been read out of the heap. The
                          generation increments, and on a wrap the table is swept. No
                          forwarding or heap write crosses the boundary.
control beat and data     A control beat between pages waits as above, and no beat behind
                          it is taken until it is done, so it takes effect in stream order.
                          One inside an open page, or with an unknown opcode, is dropped and
                          sets the protocol error flag.
heap write and read-out   The read-out starts only after the staging row is written and no
                          insert is in flight.
empty page                No ratio check. In dictionary mode its index page holds the
                          bit-width byte alone. In plain mode the payload is empty.
fallback in first page    The dictionary page goes out with no entries (empty payload),
                          then the plain page.
BIST start in traffic     Accepted if the engine is idle. The datapath is held in reset from
                          the start until the sweep after the run, both streams close at
                          once, the open chunk and any packet in progress are lost, and
                          configuration returns to its defaults. The upstream must resend
                          the chunk.
start and abort together  Written in one Update-DR, their order on the ``clk`` side is
                          free. Seen in one cycle, the start is refused. Seen apart, the run
                          starts and is aborted (done, no pass, macro 31).
start during ``rst_n``    Ignored, as is a start that rises in the 4 cycles after the
                          release.
``rst_n`` during a run    The run stops without done, so the TAP reads the status as 0
                          until a later run ends.
``rst_n`` at a status     Done clears and the fields stay. A status read captures either
read                      done with the whole result, or all zeros.
``trst_n`` during a run   The TAP levels fall, which neither starts nor aborts anything. The
                          run goes on, and its result is read after it ends.
``trst_n`` at a start or  A level that falls with the TAP before the ``clk`` synchronizer
abort                     has sampled it is lost. One that was sampled acts, so a start
                          runs to its end and an abort ends the run.
``trst_n`` while done     The done synchronizer restarts after the release, and the first
crosses                   status read shows done with the whole result.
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
shift. Synthesis also turns every other register enable that 16 or more bits share
into an ``ICGx1`` in place of the hold multiplexer (490 gates over 7,589 bits at
release 1.1, among them the SRAM read-data registers, the beat buffers of the packer
and encoder and the accumulators). Their test enable is moved to ``scan_en`` after the
floorplan. Each gated branch is a clock net of its own, so a chain that passes between
them takes a lockup latch (915 at release 1.1, 261 before).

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

The engine drives one bus to all 26 wrappers, and each wrapper registers it on entry
(select, enable, write, address, write polarity, check and expect polarity), so the
bus has a whole cycle to cross the die. The 256-bit pattern is used as it arrives,
because it holds still for a whole background. A read issued at edge ``e`` (the
engine's bus register) is sampled by its macro at ``e + 2``, captured at ``e + 3`` and
compared in the cycle after, 3 cycles after issue. The comparator reduces each 16-bit
part of the word into a register of its own and ORs the parts a cycle later. The
engine then registers the 26 fail bits and picks the lowest failing macro, and records
it at ``e + 7`` with the address, element and background of the read.

Every wrapper compares against the broadcast pattern, so the engine idles for 3 cycles
before each background change, until the last read of the old background has been
compared. After the last operation it waits 7 cycles for that read to be recorded,
writes pass, and raises done one cycle later.

The result fields and pass are cleared in the first cycle of a run, and an abort in
that cycle wins. An abort sets macro 31 and pass 0, and address, background and
element keep the march position reached, which is the next operation that would have
issued. A Test-Logic-Reset entered through TMS clears BIST_CTRL as ``trst_n`` does.
Both levels only fall, so this never starts or aborts a run.

The bench counts ``FIGURE bist_cycles`` from the Update-DR that writes start to the
first status read that shows done, polling back to back. A status poll that finds done
at 0 takes 7 ``tck``.

============================================================ ==================
step                                                         ``clk`` cycles
============================================================ ==================
start level through the synchronizer and edge register       3
march, 14 x 256 x 9 operations                               32,256
idle before each background change, 8 x 3                    24
last read recorded, pass and done                            9
run, first march cycle to done                               32,289
done through the ``tck`` synchronizer to the next status     47 to 235
capture (2 to 10 ``tck``)
worst case                                                   32,527
bench measurement (run full9)                                32,397
limit                                                        35,000
============================================================ ==================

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
outline from it. At RTL freeze the outline came to 321.5 x 284.6 um (91,497 um2, run
r17), and from then on the die may not grow past 91,500 um2, a goal of the limits.

SRAM read stage
~~~~~~~~~~~~~~~

The read takes 218 ps x 1.10 = 240 ps (estimate). Out of 851 - 25 = 826 ps this leaves
586 ps for at most 90 um of wire and the capture register's setup, so nothing but that
register follows the macro. The crossbar gets a cycle of its own because it spans the
band. Compare registers 16-bit part matches, and allocate joins them, so neither
carries a whole 64-bit compare. The bucket words are merged in the cycle after
allocate. These stages get LVT or SLVT cells first, within the 35% SLVT cap.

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

The built tree has no ungated net two levels above the registers beside most
macros, because most registers sit behind clock gates. Each macro branch therefore
starts at the root net, with a BUFx12f repeater every 70 um of channel and a BUFx12f
beside the pin, and gets BUFx4 buffers beside the pin until it leads by 25 to 60 ps.
A repeated branch costs about 0.42 ps an um at FF. The advance is a means, not a
limit. A macro that misses it holds its inputs by repair buffers, and sign-off's
hold check at FF judges them with the 8 ps hold uncertainty in. No macro clock may
lag its input registers at FF, because every picosecond of lag costs hold buffers on
all of that macro's inputs, and the clock report fails on a lag. With a BUFx4 beside
the pin (run r22) key bank 4 lagged by 0.7 ps. With the BUFx12f (run r23) no macro
lags, and only key bank 4, 425 um from the root, leads by less than 20 ps:

================================ ========== ============================================
macro                            lead (FF)  worst input hold slack at FF, every mode
================================ ========== ============================================
key bank 4 (``u_key.u_macro``)   11.6 ps    +22.1 ps at ``wd_in[137]`` (run full5)
================================ ========== ============================================

The hold slack is the same in all five modes, because the case values of the modes
do not reach the paths into the macros. Release 1.1 (layout r27) gates the SRAM
read-data registers and more stage registers, and there every macro leads its input
registers by at least 31.5 ps at FF (key bank 4), so no macro input needs a hold
cell. The registers arrive from 308.2 to 360.8 ps at SS, 19.2 ps under the insertion
limit.

Timing repair margins
~~~~~~~~~~~~~~~~~~~~~

Hold is repaired three times: after the clock tree on wires estimated from the
placement, after global routing on wires estimated from the global routes, and
on the routed design, timed on an extraction with sign-off's rules and via
resistances. The table gives how far each stage's slack lay above sign-off's
extracted slack. A repair's margin must cover that difference, and the
constraints already hold the 8 ps hold and 25 ps setup uncertainty. The figures
come from layout r24,
endpoint by endpoint, in mode func at FF for hold and at SS for setup (run
record "Run r25: clock gating in synthesis and hold repair on the routed
design").

=================================== ============================== ========= ========
repair                              stage's slack less sign-off's  p95       largest
=================================== ============================== ========= ========
hold, estimate after the tree       E_cts - S, ends under 40 ps    +2.5 ps   +30.9 ps
hold, estimate after global route   E_grt - S, ends under 40 ps    +3.7 ps   +21.9 ps
hold, extraction of the routed      E_rcx - S, ends under 40 ps    +1.6 ps   +5.4 ps
design
setup, extraction of the routed     E_rcx - S, ends under 60 ps    -0.3 ps   +0.5 ps
design
=================================== ============================== ========= ========

The estimates err by up to 31 ps either way, mostly on the clock branches, and
the error falls on any endpoint. A margin that covered it before routing would
pad some 1,900 endpoints that meet hold at sign-off, and the stream inputs, whose
capture registers the estimate clocks late, by 15 ps more (median). Before
routing, repair therefore aims at 0 ps on the estimate (-0.5 ps in the flow,
which keeps the layout tool from padding ends that already meet), and the
repair on the routed design aims at 6 ps, the largest difference of its
extraction rounded up. Setup is repaired to 0 ps before routing. The routed
extraction is at most 0.5 ps optimistic against sign-off, but the port budgets
count from a reference register at the registers' mean clock arrival, which
moves with every repair. The repair on the routed design therefore reads the
budgets again against the routed tree and aims at the grade's setup target
(+20 ps). Without that, r36 stopped at +5.0 ps on a stream input end that
sign-off read at -0.4 ps (run record "Runs r35 to r38").

Speed grade 1.25 GHz
~~~~~~~~~~~~~~~~~~~~

The 1.25 GHz grade runs ``clk`` at 0.800 ns in ``func``, ``capture``, ``bist``
and ``tap``. Scan shift (5 ns), ``tck``, the uncertainties, the OCV and the
stream budgets in picoseconds are those of the 1.175 GHz grade, and so are the
RTL, the bench, the outline, the pins and every other target. Both grades
build from one checkout (``make GRADE=1250``). The constraints take the
period from ``CLK_PERIOD_PS``, and the grade's sign-off configuration
``signoff/stavanger_dict_1250.toml`` is written from the 1.175 GHz one by
``scripts/grade_config.py``.

======================================= ========= =========
budget                                  1.175 GHz 1.25 GHz
======================================= ========= =========
register to register, less setup unc.   826 ps    775 ps
stream input path after 340 ps          486 ps    435 ps
stream output path before 425 ps        401 ps    350 ps
scan pins (40% of the mission period)   340 ps    320 ps
crossing bound (one mission period)     851 ps    800 ps
macro power, 256x256 / 256x128 / 256x64 7 / 4 /   7.45 /
                                        2.5 mW    4.26 /
                                                  2.66 mW
======================================= ========= =========

Release 1.1's layout r27 misses 0.800 ns by 20.7 ps on twelve paths, the
stream inputs of ``u_page.u_input`` and registers of ``u_page.u_estimator``,
none through a macro (run record "Run r27 at 0.800 ns"). The frozen core holds
16,219 um2 of cells at 63%, 846 um2 above r27's synthesized netlist with its
scan flops, so the grade's netlist may grow by 5.5% at most. Synthesis at
0.800 ns adds 21 um2, and the flow of the 1.175 GHz grade closes the grade:
run r29 routes with +29.3 ps of setup at SS at sign-off. Release 1.2 changes
the flow in three places. A constraint of the flow mode gives ``scan_en`` and
``test_mode`` five mission periods into the test enables of the TAP's clock
gates as well, in both grades, the grade's routed hold margin is 7 ps, and
the grade takes the pins of the 1.175 GHz grade (both below, run record "Runs
r28 to r34"). Vt swaps, sizing and the clock tree
are the flow's own. No SLVT target, useful skew or RTL change was
needed, and both grades have the same RTL (section "RTL freeze").

Both grades take every signal pin from ``flow/pins.tcl``, release 1.2's
pins, which ``make pin-placement`` wrote from the 1.175 GHz grade's placed
design. The flow would otherwise place the pins by each netlist, which moved
579 of 627 of them in the 1.25 GHz grade (r33) and moved the 1.175 GHz
grade's with the RTL of ``9d53528`` (r37).

The repair margins of section "Timing repair margins" were measured again
on the grade's layout r29 in the same way. Before routing the estimates err
by up to 48 ps (31 ps on r24), so repair there still aims at 0 ps. The routed
extraction read hold at FF up to 6.6 ps above sign-off (two stream inputs
with 19 ps or more at sign-off), so by the same rule the grade's routed
repair aims at 7 ps. Its setup was pessimistic at every end under 60 ps (run
record "Runs r28 to r34"), and its routed repair aims at the grade's setup
target of +10 ps (section "Timing repair margins").

Derivative: narrow outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative lays out the 1.175 GHz grade's netlist, constraints and
targets again for a narrower slot along the clock spine (``make
OUTLINE=narrow``, build folder ``build/narrow``, sign-off configuration
``signoff/stavanger_dict_narrow.toml``, which includes the locked limits
unchanged). The RTL, the netlist and the bench stay; only the outline, the
macro and pin placement, the grid's extent, the tree and the chains follow
from the new shape. With ``OUTLINE`` unset every script takes the released
path, and both grades rebuild their routed DEFs byte for byte.

Slices stand at a multiple of the 50 um bump pitch, so that each origin sits
on a VSS bump site: the base (321.5 um) at 350 um, the derivative at 300 um,
with at least 30 um between slices for the top's routing.

============================ ===============================================================
item                         derivation
============================ ===============================================================
die width                    at most 270 um for the 300 um pitch; 266 um taken, a core of
                             whole sites 263.79 um wide
cells with scan              15,373 um2 (the 1.175 GHz netlist, run n01)
core at 63%                  (15,373 + 40,602) / 0.63 / 263.79 = 336.8 um, 1,248 rows of
                             0.27 um: 336.96 um, frozen
die                          265.95 x 339.12 um, 90,189 um2, aspect 1.275, taller than wide
macro row                    4 keys and two 23 um key channels 179 um, a pair of index
                             stacks with its 12 um channel 45.4 um, so 224.4 um; the spare
                             holds one 16.72 um column 18.6 um in front of it
band                         336.96 - 2 x 84 = 168.96 um; two stacked 84 um macros need
                             169.1 um, so the seven columns left over form one tier
third tier                   three facing pairs and one column, 153.0 um, against the north
                             row; about 75 um of band beneath it
cell room                    the core less the macros and their halos: 38,545 um2 against
                             39,850 um2 in the base, 44.2% against 42.4% filled by placed
                             cells (n09 and r30); less the row channels and spares too,
                             about 42,500 against 48,600 um2 of band (estimate), about 15%
                             denser
============================ ===============================================================

A die 270 um wide would leave exactly 30 um to the next slice for the same
core area within 40 um2, so the narrower die keeps 4 um of the gap.

The arrangement (``MACRO_ARRANGEMENT``, default ``east_channel``) came from a
study of five at placement and global route (run record "Runs n01 to n18").
Keys and probe index keep the rows of the base, read data toward the band,
with the index buffer in the north row's spare and heap 3 in the south
row's. The tier stands at the band's east end against the north row, one
12 um macro channel inside the east edge so that the output pins reach the
output registers down that channel: west to east the two replay slots, heap
0 and 1 as facing pairs, and heap 2 facing the east channel. The tier closes
the mouths of the north row's index and K2/K3 channels on M1 to M4, and their
wires cross it on M5 to M7: the K2 pin edge is the tightest part of the
layout at global route. The arrangement that opened every key channel (n05)
routed with more of the die over capacity and longer wires.

The floorplan check follows the arrangement: a band macro above the band's
middle keeps read data low (R0, MY) and one below it high (MX, R180), macros
in the band may face each other in pairs, and every pin edge faces at least
10 um of open space. For the derivative it also holds the die to 270 um wide,
taller than wide and at most 1.3 in aspect.

Clock. The pin stays on the north edge over the channel nearest the middle,
now the index channel at x = 115.3 um. Every macro keeps an ungated branch of
its own from the root net, a BUFx12f every 70 um and BUFx4 pads beside the
pin until it leads its input registers by at most 60 ps at FF (rule of
section "Clock tree"); the longest branch, to bank 7's index macro, is about
340 um with four repeaters. The tree's settings follow from the taller and
denser die:

================================ ===============================================================
setting                          derivation
================================ ===============================================================
longest pin-to-sink distance     about 490 um to the south-east corner, 23 um more than the
                                 base's 467 um: about 12 ps at 0.5 ps/um
gated branches                   a gate's registers spread over the tier's channels, and a
                                 BUFx4 drove leaves up to 67 um apart: without BUFx4 the
                                 routed insertion fell from 389.4 to 371.1 ps at SS (run n08)
buffer list                      BUFx24, BUFx16f, BUFx12f and BUFx8; the base keeps BUFx4
root buffer                      BUFx24: it drives the 89 um trunk and the macro taps,
                                 5 ps less insertion than a BUFx12f (run n16)
macro taps                       within 250 um of the root behind one BUFx24, the farther
                                 nine on the root net (run n18)
skew bound                       30 ps as in the base: 60 ps and a non-default rule on every
                                 level each left global route over capacity (runs n06, n08)
insertion limit                  380 ps in func and bist at SS; no macro lagging at FF
================================ ===============================================================

The root buffer stands at the clock pin on the die's edge, 39 um above the
first VSS bump row, and with the 26 macro tap buffers beside it the drop
there reached 3.1% (VDD) and 3.3% (VSS) on layout n09, against at most 1.4%
everywhere else. The taps therefore leave the edge (``MACRO_TAPS`` in
``flow/cts.tcl``). On the trunk at the first VSS bump row (run n12, a
setting since removed) they still dropped 2.5% and 2.8%; beside the root one
above the other, four rows apart (``spread``, run n13), they passed. Both
kept each macro's branch on the root net, and both moved the tree's latest
sink to 395.8 to 399.2 ps, because the taps' inputs loaded the trunk. The derivative's setting (``driver``, with ``MACRO_TAP_DIRECT_UM``
of 250 um) puts the taps of the 17 macros within 250 um of the root behind
one BUFx24 beside it, spread four rows apart, and keeps the taps of the nine
farther macros of the south row on the root net, so that none lags: run n18
gave 373.6 ps of insertion and a least lead of 36.0 ps at FF. That branch
starts one stage below the root net for the nearer macros, an ungated stage
of its own beside the register tree, not a tap in it. Its IR drop and power
have not been run yet (run record "Runs n01 to n18").

Corridor and setup repair. The tier closes the mouths of the north row's
index and K2/K3 channels, where the routing stage's global route left one or
two gcell edges over capacity after small changes to the tree (runs n06 to
n11). The tier therefore stands 5.4 um lower (``TIER_CORRIDOR``, one M5 and
M6 strap pitch), a corridor where those channels' wires turn. Setup repair
aims at +20 ps, the target, in the derivative (``SETUP_SLACK_MARGIN``): at
0 ps it left five stream input ends from ``s_axis_tvalid`` between +14.7 and
+30.4 ps at sign-off (n09), whose registers the placer puts in the K2/K3
channel, 173 um from the pin.

Pins. The sides and layers are the base's: stream inputs west and outputs
east within the band's height, on M4 and M6, the 38 test pins south and the
clock, reset and TCK north. The derivative's pins are its own, because its
slot differs, and its abstract is read back against its own layout.

Grid. The bump grid and the mesh rule are the base's. The die origin is a
VSS site, and 35 VDD pads overlap the die against 42 in the base, the last
VDD column 41 um from the east edge. The supply pins are the own-rail M9
strap segments under each pad (105 for VDD and 112 for VSS, against 114 and
114), and ``make OUTLINE=narrow sources`` writes the feed points into the
derivative's configuration alone, from its own placed design. The drop is
read by rail along the edges and at the corners (``scripts/ir_layers.py``).

Scan. Sixteen chains from the derivative's own placement, 1,440 to 1,441
flops, with lockup latches where a chain passes between clock-tree branches:
955 on n09, 977 on n16.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the larger of full insert load and parallel
BIST, which is 2.4% (16.8 mV at 0.7 V typical) at 1 times. The macros count 7 mW
(256x256), 4 mW (256x128) and 2.5 mW (256x64), 113 mW in all, as each macro's whole
power. The SRAM Liberty already gives every macro 1.345 pJ a clock edge (3.16 mW at
1.175 GHz), and the sign-off power check adds its ``macro_mw`` limit on top of that,
so the limits add only the rest: 3.9 mW to a 256x256, 0.9 mW to a 256x128 and nothing
to a 256x64, whose clock power alone is over 2.5 mW. The Liberty's data-pin power
stays on top as margin. This holds in every workload only because the macro clocks
are never gated (each wrapper takes the free-running ``clk``), and
``scripts/check_macro_power.py`` fails where a macro's analysed power in the power
check's instance table is under its figure, on both workloads.

=================== ============== =============== ===================
workload            total (mW)     macros (mW)     run
=================== ============== =============== ===================
parallel BIST       185.3          130.1           pw2 on r17
full insert load    169.1          124.5           pw2 on r17
=================== ============== =============== ===================

Parallel BIST draws more, so it is the ``[power]`` workload and the grid is judged
against it. That is 265 mA on each rail, 2.9 uA per um2 of die.

Each rail's bumps lie on a 50 um grid with 16 um pads above M9. The block origin
sits on a VSS site, so VSS is at (50i, 50j) um and VDD at (25 + 50i, 25 + 50j) um in
block coordinates. 42 pads of each rail overlap the die (VDD along the east edge and
VSS along the west and south edges only in part), which is 6.3 mA a pad on average.
Every pad feeds every M9 strap of its own rail whose centre line lies under the part
of the pad inside the die. The block's supply pins are exactly those strap segments
(114 a rail), never a 16 um shape, which would cover straps of the other rail and
break the 2 um maximum width of M9.

Power grid
~~~~~~~~~~

============ ============================================= ==========================
layer        straps                                        drop budget at the worst
                                                           cell
============ ============================================= ==========================
M9, M8       2 um, 50/7 = 7.14 um a rail, rails 3.57 um    2 mV
             apart, interleaved, power only
V8, V7       full arrays at every crossing of one rail     0.5 mV
M7           0.544 um, 10.8 um a rail, rails 5.4 um apart  1 mV
M6, M5       0.288 and 0.12 um, 5.4 um a rail              2 mV
V4 to V2     stacks at every M5 crossing of the rails      2 mV
M2, M1       0.018 um rails under every cell row           7 mV
============ ============================================= ==========================

The first grid had one 1.6 um M8 and M9 strap per rail under each bump row and
column, and 0.544 um M7 straps every 21.6 um. At 260 mW it dropped 6.3% (VDD) and
7.5% (VSS), and 15 to 20 mV even under the bumps, mostly on M6, M7 and M8. An M7
strap then collected its current over up to 25 um of M8 spacing.

M8 and M9 now carry nothing but power, so they become an interleaved mesh of 2 um
straps, the widest that the layers allow. The mesh pitch is the bump pitch over an
odd number, so that every bump of both rails sits over the centre line of a strap of
its own rail. At 50/7 um the rails stand 1.57 um apart. The next step, 50/9 um, would
leave 0.78 um, against the 1 um that the wide-wire rule asks. A pad then feeds three
straps of its rail on each layer, and the mesh spreads a pad's current with 1 to
2 mV. M7 gets a strap of each rail every 10.8 um, so that no M7 segment carries
current more than 3.6 um to an M8 strap, and no M6 segment more than 5.4 um to M7.
The M7 straps take 10% of the M7 tracks. M5 and M6 keep their 5.4 um pitch over cells
and macros. The V6 arrays use a 78 nm cut pitch and the V8 arrays 114 nm, because the
generator's default arrays break the deck's cut spacing (45 and 57 nm).

The budget leaves most of the drop to the M1 and M2 rails. A cell between two M5
straps draws its current along up to 2.7 um of 18 nm rail, and the largest clock
buffers draw several times a flop's current. Run r20 measured 1.48% (10.4 mV, VDD)
and 1.54% (10.8 mV, VSS), with the worst cells at clock buffers, where the M2 rail
carries two thirds of the drop. The sign-off layout r23 gave 1.24% (8.7 mV) and
1.70% (11.9 mV) at 185.9 mW (run full5). The drop per level and region comes from the IR
check's voltage and current tables (``scripts/ir_layers.py``), and run record
r20 lists it.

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
north            ``clk`` (M7), ``rst_n``, ``tck``        3       M5
================ ======================================= ======= =========

Stream pins are placed within the span of the band, because the macro rows fill the
rest of the west and east edges.

Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps over cells
and macros (macro pins are M4 stripes), M7 straps every 10.8 um for each rail, and an
interleaved mesh of 2 um straps on M8 and M9 (see the power grid section). The M5 and
M7 straps over the key macros leave room for the channel escape.

The clock enters at the north edge and runs a trunk down the K2/K3 channel, the one
nearest the middle of the north row, to a tree in the band. The macro branches start
at the root buffer and run up and down the channels to the macro clock pins.

Protocol models
---------------

Two Murphi models, run by ``make model``, check ownership, data, order and deadlock.
Each is translated to C, compiled with ``-O2 -mcx16`` and run on two threads. A model
that runs past five minutes fails.

================== ===================================================== ========= ===========
model              size                                                  states    verifier
================== ===================================================== ========= ===========
``probe_pipeline`` 2 lanes, one bank of two buckets of two ways, three   2,790,916 44 s
                   values, two generations, two window slots, chunks of
                   at most four groups
``page_protocol``  pages of up to two values, entry limit 2, three       210,016   1 s
                   probe results in flight, two page slots
================== ===================================================== ========= ===========

The C compile adds about 30 s to each.

``probe_pipeline`` runs the pipeline edge by edge from arbitration on, with the table,
the lane registers and the forwarding entries, and follows the built arbiter. Writes
go first, and a window lane that has read a bucket with a pending write reads it
again. A group leaves the window with its last read and compares three edges later.
Two write registers take turns by exit, and the write throttle's horizons hold an exit
until the register it will reuse has issued its last write. An entry forwards until
3 edges after its write lands in the macro, which is the RTL's 4 edges after issue.
Bucket X starts with stale ways of an older generation. The model leaves out the
input and hash stages, partial groups, more than one bank (so the throttle keeps one
horizon), the entry limit, page boundaries and the count load, bypass groups, widths
and the sweep timing. A chunk holds at most four groups and ends only with the
pipeline drained. Without that limit the model ran past five minutes (over 7 million
states).

``page_protocol`` runs the messages between the input, the probe results, the page
controller, the replay and index buffers, the heap read-out and the output. A message
that a state does not expect is an error. The ratio decision is a free choice, and
CONFIGURE acts as CHUNK_END. It leaves out value contents, sizes and the ratio
arithmetic, pages over the size limit, output beats, backpressure, resets and BIST.

The models found the following, and the design keeps each as a rule.

1. Stale ways are cleared in the lane word before any forwarded or previous-group
   insert is ORed in. Without the clear, a stale b in way 0 and a new a ORed onto it
   give key a | b.
2. A forwarding entry stays until no window lane holds a word read before its write
   landed. With the plan's arbiter a fixed lifetime needed at least six edges after
   landing. The RTL meets the rule by the re-read in the window and by keeping an entry
   4 edges after its write issues. With the built arbiter the model passes with 2 edges
   after landing and fails with 1 (a repeat takes a new index), so the RTL keeps one
   edge of margin.
3. The landing time serves only to retire an entry. Applying a landed entry again ORs
   the same key and index into a live way and does no harm.
4. At two lanes and one bank the plan's model never held more than three entries,
   and the built one runs with room for four. The RTL keeps six groups of entries,
   which the write throttle makes enough. The built model also checks that a write
   register is never reloaded with a write pending.
5. Without the previous-group path, two groups of (a, a) give a the indices 0 and 1,
   both in way 0.
6. Pages are decided in close order. A failure of page p + 1 that arrives before p is
   judged waits in the record of p + 1. If p falls back, p + 1 goes plain with cause 0.
7. The page-start count is the entry count before the page's first probe result. The
   count load at a fallback returns to it and so also drops what p + 1 added before the
   decision of p. Those entries stay in the table until the chunk ends, which is
   harmless because the chunk is plain.
8. A page slot is freed when its page has been read out, never at the decision,
   because a fallback replays the page after the dictionary page.
9. A command takes effect only when no page is held and the output queue is empty.
   CHUNK_END in dictionary mode holds the input until its dictionary page has been read
   out, so that no value of the next chunk writes heap row 0 first. STATUS is released
   once its beat is queued.
10. A fallback in the first page of a chunk sends an empty dictionary page first. An
    empty page gets no ratio check.

The design review lists the bench test that covers each of them.

Verification
------------

A Python reference model gives the output stream bit for bit for any input stream,
and the self-checking testbench compares the design against it in at most 12 runs.
The design review table lists the run that covers each finding.

Resets are tested as follows.

* Both resets together at their minimum lengths (4 ``clk`` cycles and one ``tck``
  cycle) at the start of both resets runs. The ``trst_n`` run starts from a random
  state of every register and memory, and the design's assertions stay off until
  the synchronized reset has acted.
* Each reset alone at its minimum length in every cycle of the BIST crossings. In
  the ``rst_n`` run it falls in each ``clk`` cycle from 5 before to 3 after the start
  or abort level changes, so that it also ends in each cycle of the passage. In the
  ``trst_n`` run it falls in ``clk`` cycles -1 to 3. Both also fall in the ``tck``
  cycle in which done rises, before and after the rise, and in each of the two
  cycles of the done synchronizer. An abort stands in for the end of a run, because
  done then rises 12 ``clk`` cycles after the level changes.
* ``rst_n`` at its minimum length and longer, alone and with ``trst_n``, in each
  phase of an input and an output handshake and during the sweep. ``trst_n`` in
  traffic and in a BIST run, and ``rst_n`` at a seeded instant around a status read
  after a run.

A status beat waits on the input from the first cycle after every ``rst_n``, and a
TAP access starts in the first ``tck`` cycle after every ``trst_n``, with ``tms`` low
from the release and the IDCODE read from the fourth edge. After ``rst_n`` the status
must read 0, the beat must not be taken before the sweep ends, and a later start must
still run. After ``trst_n`` the outcome follows the rules in "Where requests meet":
a start or abort cut before its update is lost, one seen for two ``clk`` edges acts,
and the two cycles in between may go either way.

Each counterexample of the protocol models is also replayed by a vector case of its
own (the design review names them).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``9d53528``, the RTL of both grades from layouts
r35 and r36 on. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and its commit message names that reason. The one
change since the first freeze at ``bd9f099`` (layouts r06 to r34) is the
background that a BIST abort reports in the idle cycles before a background
change, from a failing test of the testbench.

The power split of r24 before release 1.1 (run record "Run r24: power and hold
repair before any change") shows enabled registers that are clocked every
cycle: the beat buffers of the packer (1.65 mW at full insert load) and the
encoder, the SRAM read-data registers (5.5 mW in all) and the accumulators. Their
enables are written in the RTL, so synthesis turns them into clock gates, and
the RTL stays frozen at ``bd9f099`` for release 1.1.
