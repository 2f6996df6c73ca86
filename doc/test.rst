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
the simulation that injects a fault of the class through the SRAM models'
``+sram_fault`` setting.

====================================== ================== =================================
fault class                            model setting      simulated in
====================================== ================== =================================
stuck-at 0 and 1                       ``sa0``, ``sa1``   ``sa1`` in key bank 3 (bench)
transition, rising and falling         ``tfr``, ``tff``   ``tfr`` in replay macro 22 (SVF)
inversion coupling between words       ``cfin``           heap macro 17 (bench)
idempotent and state coupling          none               not simulated
address decoder                        ``adf``            index buffer macro 24 (bench)
coupling between bits of one word      ``cfin`` in one    not simulated
                                       word
====================================== ================== =================================

The bench runs are the three ``+test=bist`` fault runs of the testbench, which the
sign-off simulation also runs on both netlists. The SVF run is described below.
``sa0`` and ``tff`` are in the models but no run injects them.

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

Run time
--------

A run takes ``14 x 256 x 9 = 32,256`` operations, 24 idle cycles before the
background changes and 12 cycles of start and end, so 32,292 ``clk`` cycles from
the Update-DR that writes start to done. The specification, section "Memory
BIST", breaks this down. The testbench figure ``FIGURE bist_cycles`` counts from
that Update-DR to the first status read that shows done, and was 32,398 cycles in
the run ``+test=bist`` of the whole sign-off run full3 on layout r17. The limit is
35,000.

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
TAP", gives the rules around resets.

``trst_n`` must be low at power-on until ``rst_n`` has been released, or the
TAP must otherwise reach Test-Logic-Reset first. The start level is unknown until
the TAP is reset, and the engine acts on it from 4 cycles after the release of
``rst_n``. In the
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
high, which no port shows, so the run alone does not catch it, and it still
survives. We first watched the macro pins from the bench with a monitor bound to
the three SRAM models. It failed the run on a copy of the RTL outside the
repository, in which line 64 lost its ``test_mode`` term in every 256 x 128
wrapper::

  resets: stavanger_dict_tb.dut.u_page.u_replay.gen_slot[0].gen_macro[0].u_sram.u_macro:
  ce_in 1 we_in 0 with test_mode high in cycle 128972

With it the mutant check caught the mutant, but sign-off's design check rejects a
bench that reaches inside the design and counts each ``bind`` as such a place
(``bench/inside``), so the monitor was taken out again. The check belongs in the
SRAM models, which see their own pins, with the level of ``test_mode`` passed to
them by the bench in a package. On a copy of the repository with that change
the design check passed, and the mutant check caught the mutant in the ``trst_n``
resets run, where the model of macro 23 stopped it::

  %Error: fakeram_256x128.sv:194: ... gen_slot[1].gen_macro[1].u_sram.u_macro:
  ce_in 1 we_in 0 with test_mode high at 55427758

That change is not in the repository yet.

The figures come from ``signoff run --only lock,design,bench,coverage,mutants``
(the copy without ``lock``) on the default draw:

================================================= ========== ========== ==============
bench                                             all        control    design check
================================================= ========== ========== ==============
before the run (``fea9800``)                      26 of 30   17 of 20   pass
run with the bound monitor                        26 of 30   18 of 20   fail
run alone, as committed                           26 of 30   17 of 20   pass
run with the check in the SRAM models (copy)      26 of 30   18 of 20   pass
================================================= ========== ========== ==============

The survivors of the run as committed are the seven of the release, the test_mode
mutant among them. The window adds about 1 us of simulated time to each resets
run (114 to 115 us and 59 to 60 us). ``make bench-sim`` passed all 12 runs in
17 s. There the ``rst_n`` run took 2.3 to 2.6 s against 2.2 s before, and the
``trst_n`` run 5.5 to 7.9 s against 6.2 s, so the extra time is within the spread
of the machine's load.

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
file is what the script writes, then plays it twice:

* on a good part, which must match every TDO and read done and pass;
* with a rising transition fault at address 200, bit 100 of macro 22, which must
  fail only at step 7 and read done 1, pass 0, macro 22, address 200, background
  0 and element 1.

We ran it on the final netlist of layout r17 (``6_final.v``, which equals its
``5_route.v``), in the zero-delay four-state simulation with the kit's cell
models.

============ ================================================== ==========
run          BIST_STATUS read at steps 5 and 7                  run time
============ ================================================== ==========
good part    ``000000``, ``000003`` (done, pass)                14 s
fault        ``000000``, ``086459`` (macro 22, address 200,     11 s
             background 0, element 1)
============ ================================================== ==========

The run times are those of the last run of the target. Earlier runs of the same
pair took up to 43 s each on a busier machine.

Each check was also seen to fail:

* the player on a copy of the file with one IDCODE bit of TDO changed
  (``1D1C7003``), which reported that scan and failed;
* the player on a copy with an SMASK added to step 7, which it does not play, so
  it stopped at that line;
* the fault run with the fault setting left empty, which read a pass and failed
  because a failure of macro 22 was expected.

The SVF does not exercise abort, BYPASS, unknown instructions or a reset during
a run. The RTL testbench covers those on the RTL and, in the sign-off
simulation, on both netlists. The player runs TCK at one fixed phase to ``clk``,
while the RTL testbench moves it across the ``clk`` cycle.
