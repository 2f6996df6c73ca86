Memory BIST and TAP
===================

All 26 SRAM macros of STAVANGER-DICT are tested by one march engine in the RTL
(``mbist_controller``). It runs at ``clk`` on every macro in parallel and is
started and read back through an IEEE 1149.1 TAP on ``tck`` (``jtag_tap``). This
note gives both as built at the RTL freeze, for the test program and for
diagnosis. We read the design's facts below from the RTL: the engine and the TAP, the
macro wrappers ``sram_256x256``, ``sram_256x128`` and ``sram_256x64``, and the
instance tree under ``stavanger_dict`` (``probe_core``, ``table_bank``,
``page_engine``, ``value_heap``, ``replay_buffer``, ``index_buffer``). The
instance names were checked against the routed netlist of layout r17.

March
-----

The engine issues one operation a cycle on a bus that every wrapper registers on
entry. A word is read through the wrapper's capture register and compared in the
wrapper, 16 bits to a compare register, so the test covers the BIST side of the
wrapper as well as the array. The march is the 14N test below, with six elements
numbered as the status register reports them. Elements 0 and 5 may run in either
address order and are built ascending.

======= ========== ====================== =====================
element addresses  operations             reads that can fail
======= ========== ====================== =====================
0       0 to 255   w0
1       0 to 255   r0, w1, r1             r0, r1
2       0 to 255   r1, w0, r0             r1, r0
3       255 to 0   r0, w1, r1             r0, r1
4       255 to 0   r1, w0, r0             r1, r0
5       0 to 255   r0                     r0
======= ========== ====================== =====================

``w0`` writes the data background and ``w1`` its complement. ``r0`` expects the
background and ``r1`` its complement. A read fails when any bit of the word
differs from what it expects.

The march runs once for each of nine data backgrounds. Background 0 is all
zeros. For ``k`` from 1 to 8, bit ``i`` of the 256-bit background is bit ``8 - k``
of the bit number ``i``, so the background alternates in blocks that halve from
128 bits down to single bits. The narrower macros take the low bits of the
pattern, which gives them repeats of the solid background.

=========== ============ ============== ============== ==============
background  block size   256 x 256      256 x 128      256 x 64
=========== ============ ============== ============== ==============
0           solid        solid          solid          solid
1           128 bits     two blocks     solid          solid
2           64 bits      four blocks    two blocks     solid
3           32 bits      alternating    alternating    two blocks
4 to 7      16 to 2 bits alternating    alternating    alternating
8           1 bit        ``...1010``    ``...1010``    ``...1010``
=========== ============ ============== ============== ==============

Any two bits of a word differ in at least one bit of their bit numbers, so one of
backgrounds 1 to 8 writes them with opposite values. That is what lets a
word-wide march find coupling between bits of the same word.

Fault classes
-------------

The march detects the following classes in every macro. The last column names
the simulation that plants a fault of the class in the SRAM models.

=================================== ================== ==============================================
fault class                         model setting      simulated in
=================================== ================== ==============================================
stuck-at 0                          ``sa0``            value heap macro 19 (bench, group 1)
stuck-at 1                          ``sa1``            key bank 3 (bench, group 1)
rising transition                   ``tfr``            replay macro 22 (SVF)
falling transition                  ``tff``            index table macro 13 (bench, group 1)
address decoder                     ``adf``            index buffer macro 24 (bench, group 1)
inversion coupling between words    ``cfin``           heap macro 17 (bench, group 1)
idempotent coupling between words   ``cfid``           not simulated
state coupling                      none               not simulated
inversion coupling within a word    ``cfin`` in one    key bank 5 on a rise, replay macro 21 on a
                                    word               fall (bench, group 2)
idempotent coupling within a word   ``cfid`` in one    key bank 6 in background 8 and index buffer
                                    word               macro 25 in background 6 (bench, group 2),
                                                       heap macro 16 in background 4 (SVF)
=================================== ================== ==============================================

The bench runs are the two grouped runs of ``design.json``,
``+test=bist_faults +group=1`` and ``+test=bist_faults +group=2``. Each plants
its faults one after another and runs the BIST once for each, so the sign-off
command runs all nine faults in its bench, coverage and mutant checks and on
both netlists in its gate simulation. Group 1
holds the faults of single cells, the decoder fault and the coupling between
words, and group 2 the coupling within a word. Every group covers the three
macro sizes. The SVF runs are described below. Every fault kind of the models is
planted in some run except ``cfid`` between two words, and the coupling within a
word shows the backgrounds at work.

Release 1.0 had three single-fault runs (``+test=bist`` with ``+sram_fault`` and
``+expect_fail``), for ``sa1`` in key bank 3, ``cfin`` between words of heap
macro 17 and ``adf`` in index buffer macro 24. Six more faults were then derived
and first run in our simulator alone, because the sign-off command takes at most
twelve bench runs and ``design.json`` already held twelve. We folded the three
old runs and the six new faults into the two grouped runs, which leaves eleven
runs and one free. Every check of the old runs is kept for every fault: the
same settings and expected status, a ``trst_n`` pulse in the middle of the BIST
run, and ``rst_n`` at a seeded instant around the capture of a status read,
after which the status must read 0 and the streams must answer.

The march does not cover these, and we claim nothing for them:

* data retention, because no element waits between a write and its read
* read-disturb faults that need two reads of a word in a row
* neighbourhood pattern-sensitive faults, and linked coupling faults in general
* the functional side of every wrapper (functional address, data and enables
  into the macro mux, and the read data from the capture register into the
  datapath), which is logic and falls to scan, for which the project has a
  shift test only and no ATPG patterns
* timing of the macros beyond the ``clk`` period at which the tester runs the
  engine, since the simulations below are zero-delay

Diagnosis is limited to the first failing read in time, and the lowest macro
number when several fail in the same cycle. No bit position and no fail count
are kept, and the run goes on to its end after a failure.

Planted faults
--------------

The bench's SRAM models plant one fault in one macro, chosen by the setting
``PATH:KIND:...``, where ``PATH`` is the instance path of the macro table
below. A setting comes from the plusarg ``+sram_fault`` at time 0, or from the
package ``sram_test_pkg`` during a run: the testbench calls ``plant_fault`` with
a setting, and at the next ``clk`` edge every model drops the fault it had and
takes the new setting exactly as it takes the plusarg. The grouped runs plant
each fault while the engine is idle, before the start level rises. The empty
setting plants nothing. The fields after the kind are these:

======== ============================ ==========================================================
kind     fields                       fault
======== ============================ ==========================================================
``sa0``  ``ADDR:BIT``                 the bit reads and stores 0
``sa1``  ``ADDR:BIT``                 the bit reads and stores 1
``tfr``  ``ADDR:BIT``                 the bit does not rise on a write
``tff``  ``ADDR:BIT``                 the bit does not fall on a write, and starts at 0
``cfin`` ``ADDR:BIT:ADDR2:BIT2[:T]``  transition ``T`` of the aggressor ``ADDR:BIT`` inverts the
                                      victim ``ADDR2:BIT2``
``cfid`` ``ADDR:BIT:ADDR2:BIT2:T:V``  transition ``T`` of the aggressor forces the victim to ``V``
``adf``  ``ADDR:BIT:ADDR2:BIT2``      a write to ``ADDR`` also writes ``ADDR2``, and a read of
                                      ``ADDR`` returns the AND of both words
======== ============================ ==========================================================

``T`` is ``rise`` or ``fall``, and ``cfin`` takes ``rise`` without it. A
coupling acts on the write that gives the aggressor its transition. A read never
sensitizes it, and a write over an unknown value is no transition. An aggressor
that couples on its fall starts at 0, like the cell of ``tff``, so the first
failure does not depend on the simulator's initial contents. A setting planted
during a run clears that bit in the same way, so the contents left by the
previous BIST run do not matter either.

With ``ADDR2`` equal to ``ADDR`` the two bits lie in one word, and every march
write sets both in the same cycle. The victim then takes the written value
first, and the coupling acts on it after that. A ``cfid`` that forces the victim
to the value which the same write gives it has no effect on that write.

Expected first failure
~~~~~~~~~~~~~~~~~~~~~~

We derive each planted fault's first failing read from the engine and the
wrappers as built. Each macro sees the same operations on every word, with
``p`` the bit of the background at the bit's position. After a background ends,
every word holds that background, so the ``w0`` of element 0 moves each bit from
the value of the previous background to the new one. Before background 0 the
faulty bits hold 0 or an unknown value. The models start them at 0 where that
matters, and the table sweep after reset writes zeros.

* ``sa0`` fails at the first read that expects 1 in the bit. That is the ``r1``
  of element 1 in background 0.
* ``sa1`` fails at the first read that expects 0 in the bit, the ``r0`` of
  element 1 in background 0.
* ``cfin`` between two words, with the aggressor at the lower address, is
  sensitized by the ``w1`` of element 1 at the aggressor in background 0. The
  victim word has not yet been visited by that element, so its ``r0`` fails, at
  the victim's address.
* ``adf`` makes the write to ``ADDR`` also write ``ADDR2``. With ``ADDR2`` above
  ``ADDR``, the ``w1`` of element 1 at ``ADDR`` sets the word at ``ADDR2`` before
  the element reaches it, so the ``r0`` of element 1 at ``ADDR2`` fails in
  background 0. The read of ``ADDR`` returns the AND of two words that hold the
  same value up to then, so it does not fail first.
* ``tff`` starts at 0 and rises in element 1. The ``w0`` of element 2 in
  background 0 does not lower it, so that element's ``r0`` fails.
* ``cfin`` on a rise is sensitized by the ``w1`` of element 1 in background 0
  and fails at that element's ``r1``. On a fall it is sensitized by the ``w0``
  of element 2 and fails at its ``r0``. The side of the aggressor does not
  matter, so background 0 finds every inversion coupling within a word.
* ``cfid`` with ``rise:0`` or ``fall:1`` fails in background 0, at element 1 or
  element 2 as ``cfin`` does. With ``rise:1`` or ``fall:0`` it forces the
  victim to the value written with the aggressor in every background that gives
  both bits the same value, so background 0 misses it.

A ``rise:1`` or ``fall:0`` coupling is first found in background ``b``, the
lowest of 1 to 8 for which the bit numbers of aggressor and victim differ in bit
``8 - b``. In a 256 x 128 macro the bit numbers stay below 128, so background 1
never separates two bits, and in a 256 x 64 macro backgrounds 1 and 2 never do.
The element depends on the values that background ``b`` gives the two bits:

======================== ======================================= ==================================================
values in background b   ``rise:1``                              ``fall:0``
======================== ======================================= ==================================================
aggressor 0, victim 1    element 1, its ``w1`` sensitizes        element 1 if the aggressor was 1 in background
                                                                 ``b - 1`` (the ``w0`` of element 0 sensitizes),
                                                                 else element 2
aggressor 1, victim 0    element 1 if the aggressor was 0 in     element 1, its ``w1`` sensitizes
                         background ``b - 1``, else element 2
======================== ======================================= ==================================================

Every pair of bits in a word differs in some bit of their bit numbers below
the word's width, so some background separates them. The derivation therefore
finds no fault of these kinds within a word that the march cannot detect, and
no listed miss follows from it.

The planted faults and their expected status follow, in the order in which
each group plants them. The bench gives the status as
``MACRO:ADDRESS:BACKGROUND:ELEMENT``, as the plusarg ``+expect_fail`` does. The
netlist run plays the SVF file as described below. The derivation of each
follows the table. The expected status of the six faults after release 1.0 was
written and committed before any of their runs was made, and that of the three
older faults is what the release's runs already checked. The last column gives
what each run read back.

======= ======================= ============================== =============== ===========
run     macro                   fault after the path           expected status read back
======= ======================= ============================== =============== ===========
group 1 key table 3 (3)         ``sa1:17:5``                   3:17:0:1        3:17:0:1
group 1 value heap 3 (19)       ``sa0:150:90``                 19:150:0:1      19:150:0:1
group 1 index table 5 (13)      ``tff:201:21``                 13:201:0:2      13:201:0:2
group 1 value heap 1 (17)       ``cfin:40:7:41:7``             17:41:0:1       17:41:0:1
group 1 index buffer 0 (24)     ``adf:100:0:200:0``            24:200:0:1      24:200:0:1
group 2 key table 5 (5)         ``cfin:90:140:90:141``         5:90:0:1        5:90:0:1
group 2 replay 0, high (21)     ``cfin:170:65:170:64:fall``    21:170:0:2      21:170:0:2
group 2 key table 6 (6)         ``cfid:45:161:45:160:rise:1``  6:45:8:1        6:45:8:1
group 2 index buffer 1 (25)     ``cfid:120:35:120:36:fall:0``  25:120:6:2      25:120:6:2
SVF     value heap 0 (16)       ``cfid:77:48:77:47:rise:1``    16:77:4:2       16:77:4:2
======= ======================= ============================== =============== ===========

* ``sa1`` in key table 3 (256 x 256), address 17, bit 5: the ``r0`` of element 1
  in background 0.

* ``sa0`` in value heap 3 (256 x 128), address 150, bit 90: the ``r1`` of
  element 1 in background 0.
* ``tff`` in index table 5 (256 x 64), address 201, bit 21: the ``r0`` of
  element 2 in background 0.
* ``cfin`` on a rise in value heap 1 (256 x 128), aggressor address 40, bit 7,
  victim address 41, bit 7: the ``r0`` of element 1 at address 41 in
  background 0.
* ``adf`` in index buffer page 0 (256 x 64), address 100 also writing address
  200: the ``r0`` of element 1 at address 200 in background 0.
* ``cfin`` on a rise in key table 5 (256 x 256), address 90, aggressor bit 140
  below victim bit 141: the ``r1`` of element 1 in background 0.
* ``cfin`` on a fall in replay page 0, high half (256 x 128), address 170,
  aggressor bit 65 above victim bit 64: the ``r0`` of element 2 in background 0.
* ``cfid`` ``rise:1`` in key table 6 (256 x 256), address 45, aggressor bit 161
  above victim bit 160. The bit numbers (``10100001`` and ``10100000``) differ
  in bit 0 alone, so backgrounds 0 to 7 miss it and background 8 gives the
  aggressor 1 and the victim 0. The aggressor was 0 in background 7 (bit 1 of
  161), so the ``w0`` of element 0 raises it and forces the victim to 1, and the
  ``r0`` of element 1 fails.
* ``cfid`` ``fall:0`` in index buffer page 1 (256 x 64), address 120, aggressor
  bit 35 below victim bit 36. The bit numbers (``100011`` and ``100100``) first
  differ in bit 2, so background 6 finds it, with the aggressor 0 and the
  victim 1. The aggressor was 0 in background 5 (bit 3 of 35), so element 0
  leaves it, the ``w0`` of element 2 lowers it while writing the victim 1, and
  that element's ``r0`` fails.
* ``cfid`` ``rise:1`` in value heap 0 (256 x 128), address 77, aggressor bit 48
  above victim bit 47, on the netlist. The bit numbers (``0110000`` and
  ``0101111``) first differ in bit 4, so background 4 finds it, with the
  aggressor 1 and the victim 0. The aggressor was 1 in background 3 (bit 5 of
  48), so the ``w1`` of element 1 lowers it, the ``w0`` of element 2 raises it
  and forces the victim to 1, and that element's ``r0`` fails.

Each grouped run prints one line for each fault with the status that it read
back, and goes on to the next fault when one reads another status, so that a run
shows every result. It fails at its end if any fault missed. Group 1 ends at
171 us of simulated time and group 2 at 137 us, against 34 us for each old
single-fault run, so in the sign-off gate simulation, which ran at about 1.6 us
of simulated time a second on the netlists of release 1.0, each grouped run can
be expected to take about 110 s and 90 s for each start.

We ran both grouped runs, with every status as in the table:

* in our simulator, ``make bench-sim`` with all eleven runs passing (3.1 s and
  3.2 s for the two groups, 26 s for the target);
* in the sign-off command's function checks (lock, design, bench, coverage and
  mutants) on these sources, which passed. The bench check took 100 s with its
  build, and its eleven runs 9.5 s together, of which 2.1 s and 1.8 s for the
  two groups. Mutants stayed at 26 of 30 and 17 of 20 caught, with the same
  survivors, and coverage at 99.4% of lines and 96.9% of branches.

The sign-off gate simulation was not run on these sources, because this working
copy holds no synthesized or routed netlist.

The status check was seen to fail on a copy of the testbench in which group 2
expected background 0 for key table 6. The run printed
``done 1 pass 0 macro 6 address 45 background 8 element 1, expected macro 6
address 45 background 0 element 1`` for that fault, went on to pass the fourth,
and ended with ``1 of 4 planted faults read back another status`` and ``BENCH
FAIL``. Earlier, in the single runs in our simulator, the key table 6 run failed
with background 0 expected and with the forced value 0, which background 0 finds
as the derivation says (``6:45:0:1`` read against ``6:45:8:1``).

Test-mode watch
~~~~~~~~~~~~~~~

``sram_test_pkg`` also holds the bit ``test_mode_watch``, for the testbench to
set while it holds ``test_mode`` high. While it is set, every SRAM model raises
an error at each ``clk`` edge at which its ``ce_in`` or ``we_in`` is not 0, with
its instance name, both enables and the time, so a macro accessed in test mode
fails the run. No reference into the design is needed.

The watch was seen to fail on a copy of the testbench that set the bit for two
cycles in the middle of ``+test=workload`` without raising ``test_mode``. The
key and index macros of the banks in use reported errors such as
``u_probe.gen_bank[1].u_bank.u_key.u_macro: ce_in 1 we_in 0 at 613.997 ns while
test_mode is high``, and the run failed.

Run time
--------

A run takes ``14 x 256 x 9 = 32,256`` operations, 24 idle cycles before the
background changes and 12 cycles of start and end, so 32,292 ``clk`` cycles from
the Update-DR that writes start to done. The specification, section "Memory
BIST", breaks this down. The testbench figure ``FIGURE bist_cycles`` counts from
that Update-DR to the first status read that shows done, and was 32,397 cycles in
the run ``+test=bist`` of the release sign-off run full9. The limit is 35,000.

TAP
---

The instruction register has 4 bits and captures ``0001``. Test-Logic-Reset
loads IDCODE. Every data register shifts in at its top bit and out at bit 0.

============ ====== =============== ============================================
instruction  code   data register   length and contents
============ ====== =============== ============================================
IDCODE       0001   IDCODE          32 bits, ``0x1D1C7001``
BIST_CTRL    1000   BIST_CTRL       2 bits
BIST_STATUS  1001   BIST_STATUS     23 bits
BYPASS       1111   BYPASS          1 bit, captures 0
other codes         BYPASS          1 bit, captures 0
============ ====== =============== ============================================

======== ======= ================================================================
register bits    field
======== ======= ================================================================
CTRL     [0]     start level, passed to ``clk`` through a synchronizer
CTRL     [1]     abort level, passed the same way
STATUS   [0]     done, the last run has ended
STATUS   [1]     pass, no miscompare and not aborted
STATUS   [6:2]   failing macro, 31 for an abort, 0 on a pass
STATUS   [14:7]  address of the failing read, or the position reached by an abort
STATUS   [18:15] background of the failing read
STATUS   [21:19] element of the failing read
STATUS   [22]    0
======== ======= ================================================================

BIST_CTRL captures its current levels and loads new ones at Update-DR. The
engine starts on a rising start level while it is idle and abort is low, and
aborts on a rising abort level while it runs. BIST_STATUS captures bits [22:1]
as 0 until the synchronized done is 1. A Test-Logic-Reset, by ``trst_n`` or by
TMS, clears both levels. The interface specification, section "Memory BIST and
TAP", gives the rules around resets. The bench run ``+test=bist`` aborts a run
in the idle cycles before backgrounds 1 and 3, with ``tck`` held low once in
Run-Test/Idle to place the abort, and checks that the status gives the first
operation of the new background.

``trst_n`` must be low at power-on until ``rst_n`` has been released, or the
TAP must otherwise reach Test-Logic-Reset first. The start level is unknown until
the TAP is reset, and the engine acts on it from 4 cycles after the internal reset
ends (interface specification, section "Memory BIST and TAP"). In the
four-state netlist simulation a TAP left unreset made the engine's state unknown
for the rest of the run.

Macro numbers
-------------

The status register reports a macro by the number below. Each number is the
position of the macro's fail bit on the engine's 26-bit fail bus. In the routed
netlist every macro keeps its RTL path as one escaped name, for example
``\u_probe.gen_bank[3].u_bank.u_key.u_macro``. The SRAM models match
``+sram_fault`` against the end of the instance name, with ``.`` or ``_`` before
it, so the paths below serve for the RTL, the routed netlist and the sign-off
simulation's flattened names alike.

====== ============================ ===================== ======================================================
number memory                       cell                  instance under ``stavanger_dict``
====== ============================ ===================== ======================================================
0      key table, bank 0            ``fakeram7_256x256``  ``u_probe.gen_bank[0].u_bank.u_key.u_macro``
1      key table, bank 1            ``fakeram7_256x256``  ``u_probe.gen_bank[1].u_bank.u_key.u_macro``
2      key table, bank 2            ``fakeram7_256x256``  ``u_probe.gen_bank[2].u_bank.u_key.u_macro``
3      key table, bank 3            ``fakeram7_256x256``  ``u_probe.gen_bank[3].u_bank.u_key.u_macro``
4      key table, bank 4            ``fakeram7_256x256``  ``u_probe.gen_bank[4].u_bank.u_key.u_macro``
5      key table, bank 5            ``fakeram7_256x256``  ``u_probe.gen_bank[5].u_bank.u_key.u_macro``
6      key table, bank 6            ``fakeram7_256x256``  ``u_probe.gen_bank[6].u_bank.u_key.u_macro``
7      key table, bank 7            ``fakeram7_256x256``  ``u_probe.gen_bank[7].u_bank.u_key.u_macro``
8      index table, bank 0          ``fakeram_256x64``    ``u_probe.gen_bank[0].u_bank.u_index.u_macro``
9      index table, bank 1          ``fakeram_256x64``    ``u_probe.gen_bank[1].u_bank.u_index.u_macro``
10     index table, bank 2          ``fakeram_256x64``    ``u_probe.gen_bank[2].u_bank.u_index.u_macro``
11     index table, bank 3          ``fakeram_256x64``    ``u_probe.gen_bank[3].u_bank.u_index.u_macro``
12     index table, bank 4          ``fakeram_256x64``    ``u_probe.gen_bank[4].u_bank.u_index.u_macro``
13     index table, bank 5          ``fakeram_256x64``    ``u_probe.gen_bank[5].u_bank.u_index.u_macro``
14     index table, bank 6          ``fakeram_256x64``    ``u_probe.gen_bank[6].u_bank.u_index.u_macro``
15     index table, bank 7          ``fakeram_256x64``    ``u_probe.gen_bank[7].u_bank.u_index.u_macro``
16     value heap 0                 ``fakeram_256x128``   ``u_page.u_heap.gen_macro[0].u_sram.u_macro``
17     value heap 1                 ``fakeram_256x128``   ``u_page.u_heap.gen_macro[1].u_sram.u_macro``
18     value heap 2                 ``fakeram_256x128``   ``u_page.u_heap.gen_macro[2].u_sram.u_macro``
19     value heap 3                 ``fakeram_256x128``   ``u_page.u_heap.gen_macro[3].u_sram.u_macro``
20     replay, page 0, low half     ``fakeram_256x128``   ``u_page.u_replay.gen_slot[0].gen_macro[0].u_sram.u_macro``
21     replay, page 0, high half    ``fakeram_256x128``   ``u_page.u_replay.gen_slot[0].gen_macro[1].u_sram.u_macro``
22     replay, page 1, low half     ``fakeram_256x128``   ``u_page.u_replay.gen_slot[1].gen_macro[0].u_sram.u_macro``
23     replay, page 1, high half    ``fakeram_256x128``   ``u_page.u_replay.gen_slot[1].gen_macro[1].u_sram.u_macro``
24     index buffer, page 0         ``fakeram_256x64``    ``u_page.u_index.gen_macro[0].u_sram.u_macro``
25     index buffer, page 1         ``fakeram_256x64``    ``u_page.u_index.gen_macro[1].u_sram.u_macro``
====== ============================ ===================== ======================================================

Test mode in traffic
--------------------

Every wrapper gates both enables of its macro with ``test_mode``, so that a scan
capture neither reads nor writes the arrays. Both resets runs raise ``test_mode``
in the middle of traffic. After their reset episodes, with the workload case
streaming from its first beat without input gaps or output backpressure, each run
waits a seeded 16 to 256 input beats, raises ``test_mode`` between two ``clk``
edges with ``scan_en`` low, holds it for a seeded 1,200 to 1,500 cycles and lowers
it between edges again. At two cycles a beat the window spans more than two pages,
so both page buffers of the replay and index buffers are due for writes inside it.
One to eight cycles later ``rst_n`` is pulsed at its minimum length, and the whole
workload chunk then runs from its first beat, with two ``trst_n`` pulses in its
traffic, as before.

We hold the design to these statements:

* The specification, section "Modes": with ``test_mode`` high the wrappers hold
  ``ce_in`` and ``we_in`` of all macros low, so scan data cannot write a macro.
  No port shows this, and the bench does not see it as built (see below).
* The specification, section "Resets", and the interface specification, section
  "Resets": ``rst_n`` clears every valid, state and count register of the
  datapath, and both streams stay closed while the datapath is in reset and until
  the sweep ends. After the ``test_mode`` window the bench applies the same
  checks as after every other ``rst_n`` (streams closed from the third edge, a
  beat waiting from the first cycle after the release and not taken before the
  sweep ends), and the chunk that follows must match the reference model bit for
  bit.

The specification leaves the following open, and the run checks none of it:

* The streams while ``test_mode`` is high. The interface specification, section
  "Ports", requires ``scan_en`` and ``test_mode`` low in mission mode and defines
  the streams there only. From the rise of ``test_mode`` until ``rst_n`` has acted
  the bench stops its compare, its handshake checks and its check for unknown
  control outputs. The block went on taking and sending beats on read data that
  the macros no longer refreshed. In the sign-off bench runs that was 628 beats
  in and 515 out in a window of 1,337 cycles (``rst_n`` run) and 620 in and 515
  out in 1,322 cycles (``trst_n`` run).
* Whether traffic may resume after ``test_mode`` falls without a reset. Nothing
  is said of the state that the window leaves, and the integration notes ask the
  chip to take the macros' read data as unknown in capture, so we reset the block
  before we check the streams again. That a reset is needed is our reading, not a
  statement of the specification.
* When ``test_mode`` may change. The integration notes allow a change only
  between shift and capture, while ``clk`` runs at the shift period. The run
  changes it at the mission period in a zero-delay simulation, which says nothing
  of the timing of that change.

Mutant ``sram_256x128.sv:64`` removes the ``test_mode`` term from the enable of
replay macro 23. It changes only what that macro does while ``test_mode`` is
high, which no port shows, so the window alone does not catch it. The bench
therefore sets ``test_mode_watch`` of ``sram_test_pkg`` (see "Test-mode watch"
above) for exactly the cycles in which it drives ``test_mode`` high, and every
SRAM model fails the run on an enable at its own pins. A monitor bound into the
models from the bench caught the mutant too, but sign-off's design check rejects
a bench that reaches inside the design and counts each ``bind`` as such a place
(``bench/inside``), so the check lives in the models.

On a copy of the RTL outside the repository, in which line 64 lost its
``test_mode`` term in every 256 x 128 wrapper, the bound monitor stopped the
``rst_n`` resets run::

  resets: stavanger_dict_tb.dut.u_page.u_replay.gen_slot[0].gen_macro[0].u_sram.u_macro:
  ce_in 1 we_in 0 with test_mode high in cycle 128972

The figures come from ``signoff run --only lock,design,bench,coverage,mutants``
on the default draw:

================================================= ========== ========== ==============
bench                                             all        control    design check
================================================= ========== ========== ==============
before the window (``fea9800``)                   26 of 30   17 of 20   pass
window with a bound monitor                       26 of 30   18 of 20   fail
window without any access check                   26 of 30   17 of 20   pass
window with the watch in the SRAM models          26 of 30   18 of 20   pass
================================================= ========== ========== ==============

The last row is the run of the merged bench (run ``function`` at the commit that
sets the watch), in which the test_mode mutant no longer survives. Six survivors
remain, each with its reason in the README. The window adds about 1 us of
simulated time to each resets run (114 to 115 us and 59 to 60 us).

Test sequence
-------------

The tester keeps ``clk`` running at speed, ``rst_n`` high, ``scan_en`` and
``test_mode`` low and the streams idle. ``test_mode`` high would hold every
macro's enables low, and the run would fail. The TAP then runs the steps below,
each scan ending in Run-Test/Idle. TDI and TDO are given in hex with bit 0 shifted
first.

=== ============================== ============ ============ ============== =======
#   step                           scan         TDI          TDO            TCK
=== ============================== ============ ============ ============== =======
1   hold ``trst_n`` low            TMS 1                                    2
2   release, stay in               TMS 1, then                              6
    Test-Logic-Reset, go to idle   TMS 0
3   read the identification        IR 4 bits    ``1``        ``1``          10
\                                  DR 32 bits   ``00000000`` ``1D1C7001``   37
4   raise start                    IR 4 bits    ``8``        ``1``          10
\                                  DR 2 bits    ``1``        ``0``          7
5   status while running           IR 4 bits    ``9``        ``1``          10
\                                  DR 23 bits   ``000000``   ``000000``     28
6   wait in Run-Test/Idle                                                   1,600
7   status after the run           DR 23 bits   ``000000``   ``000003``     28
8   lower start                    IR 4 bits    ``8``        ``1``          10
\                                  DR 2 bits    ``0``        ``1``          7
9   Test-Logic-Reset               TMS 1                                    5
=== ============================== ============ ============ ============== =======

The whole sequence takes 1,760 TCK, 35.2 us at 50 MHz. The wait of step 6 is the
run length with a 10% allowance, rounded up to whole hundreds of TCK. It holds
for a ``clk`` period of up to 0.990 ns. At a slower ``clk`` the status of step 7
still reads done as 0 and the part fails, so a tester that runs ``clk`` slower
must regenerate the file for its period. On the RTL, with the bench's ``clk``
period changed by hand, the file passed at 0.990 ns and read done as 0 at
1.060 ns. On a failing part step 7 reads done 1,
pass 0 and the fields of the first failing read. For example, ``086459`` is
macro 22, address 200, background 0 and element 1.

SVF file
--------

``tests/cases/bist.svf`` holds this sequence in standard SVF (TRST, STATE,
ENDIR and ENDDR, SIR and SDR with TDI, TDO and MASK, RUNTEST with a TCK count).
``scripts/bist_svf.py`` writes it, and ``make svf`` regenerates it. The script
takes the ``clk`` period as an option and derives the wait from the march.

``make svf-sim`` plays the file on a netlist (``NETLIST``, by default the
routed netlist of the flow) with the netlist testbench ``svf_tb``. The bench
parses the SVF subset that the script writes and stops with a failure on any
statement that it cannot play. It holds ``trst_n`` low from power-on, releases
``rst_n`` after 16 cycles and then plays the file, with TCK at the file's
frequency. It reports every BIST_STATUS read. The target first checks that the
file is what the script writes, then plays it three times:

* on a good part, which must match every TDO and read done and pass;
* with a rising transition fault at address 200, bit 100 of macro 22, which must
  fail only at step 7 and read done 1, pass 0, macro 22, address 200, background
  0 and element 1;
* with an idempotent coupling within word 77 of value heap macro 16, where a
  rise of bit 48 forces bit 47 to 1, which must fail only at step 7 and read
  done 1, pass 0, macro 16, address 77, background 4 and element 2, as derived
  under "Planted faults".

We ran the target on the routed netlist of release 1.0 (layout r23,
``5_route.v``), in the zero-delay four-state simulation with the kit's cell
models. The good part and the transition fault read as they did on the final
netlist of layout r17.

============ ================================================== ==========
run          BIST_STATUS read at steps 5 and 7                  run time
============ ================================================== ==========
good part    ``000000``, ``000003`` (done, pass)                15 s
transition   ``000000``, ``086459`` (macro 22, address 200,     17 s
             background 0, element 1)
coupling     ``000000``, ``1226C1`` (macro 16, address 77,      18 s
             background 4, element 2)
============ ================================================== ==========

The run times are those of that run of the target, which took 52 s in all
beside a sign-off function check on three cores. After the SRAM models began to
read ``sram_test_pkg``, we ran the target again on the same netlist. It read
the same status in each run, in 27 s, 16 s and 14 s, 59 s in all. Earlier runs of the first two
took up to 43 s each on a busier machine.

Each check was also seen to fail:

* the player on a copy of the file with one IDCODE bit of TDO changed
  (``1D1C7003``), which reported that scan and failed;
* the player on a copy with an SMASK added to step 7, which it does not play, so
  it stopped at that line;
* the fault run with the fault setting left empty, which read a pass and failed
  because a failure of macro 22 was expected;
* the coupling run with background 0 expected, which read background 4 and
  failed.

The SVF does not exercise abort, BYPASS, unknown instructions or a reset during
a run. The RTL testbench covers those on the RTL and, in the sign-off
simulation, on both netlists. The player runs TCK at one fixed phase to ``clk``,
while the RTL testbench moves it across the ``clk`` cycle.
