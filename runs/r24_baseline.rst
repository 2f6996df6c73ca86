Run r24: power and hold repair before any change
================================================

r24 spends power and area on its clock network and on 3,540 hold repair
buffers (``hold<N>``, BUFx2 and BUFx4 RVT, 1,701 from the repair at the clock
tree stage and 1,839 from the repair after global routing). This record
measures both on the released layout, before anything is changed, so that a
later run can be held against it. Nothing in the design or the flow was
changed for it.

Every figure is from r24's sign-off run full6 (``make signoff`` at commit
``053a82a``, release 1.0.1): its final layout (``layout/final.odb``), its own
extraction (``parasitics/FF.spef``, ``SS.spef``) and its per-instance power
of the BIST workload (``signoff/full``) and of the full insert workload
(``signoff/power_insert``). Paths below are in that clone's build folder.

Power by group
--------------

``scripts/power_split.py`` sorts every instance of a power table into one
group, by cell for registers (SDF*, DFF*), lockup latches (DLL*), clock gates
(ICG*) and macros, and by name for the clock tree (``clkbuf*``, ``clkinv*``),
hold repair (``hold*``) and the other repair buffers (``rebuffer*``,
``split*``, ``input*``, ``output*``, ``wire*`` and the 263 ``load_slew*``
buffers of slew repair). The macro_mw figures of the locked limits (3.9 mW a
fakeram7_256x256, 0.9 mW a fakeram_256x128) are added to the macros in a
column of their own. Logic power is the total less the macros. The script
fails when the groups do not sum to the table's total within 0.01 mW, or when
its total and macro figures differ from the run's ``report.json``::

    python3 scripts/power_split.py build/signoff/full/power/instances.tsv
    python3 scripts/power_split.py build/signoff/power_insert/power/instances.tsv --expect-logic 45.1

Every power figure here is an estimate, because the SRAM models are typical
only. Figures are in mW, Liberty power plus macro_mw.

======================= ======= ======================= =======================
group                   cells   parallel BIST           full insert load
                                (int / sw / leak, sum)  (int / sw / leak, sum)
======================= ======= ======================= =======================
clock network           1,134   4.08 / 8.06 / 0.04,     4.08 / 8.12 / 0.04,
                                **12.18**               **12.24**
registers               23,098  22.31 / 2.96 / 0.01,    22.53 / 1.19 / 0.01,
                                **25.29**               **23.74**
lockup latches          261     0.07                    0.09
combinational logic     72,562  8.53                    4.46
hold repair buffers     3,540   0.05                    0.33
other repair buffers    20,047  0.83 / 8.84 / 0.03,     0.52 / 3.75 / 0.03,
                                **9.70**                **4.31**
macros (Liberty)        26      91.72                   86.09
macros (macro_mw)               38.40                   38.40
total                   313,736 **185.94**              **169.65**
logic power                     **55.82**               **45.15**
======================= ======= ======================= =======================

The totals and the macro figures (130.12 and 124.49 mW) equal those of the
runs' ``report.json``, and the groups add up to sign-off's own split: clock
12.18, sequential 25.35 (registers and latches) and combinational 18.28 mW
(logic and all buffers) in BIST. The logic power of the insert load is
45.155 mW; the published 45.1 mW is 169.6 less 124.5 mW, both rounded, so the
check allows 0.1 mW. The fill, decap and tap cells (193,068) carry no power
in the tables.

The hold repair buffers draw 0.05 mW in BIST and 0.33 mW at full insert load,
under 1% of the logic power. The clock network draws 12.2 mW in both, 22% of
the logic power in BIST and 27% at full insert load. Two thirds of it is
switching power.

By unit (first two levels of the name), at full insert load:

===================== ======= ========= ==========
unit                  cells   Liberty   with
                                        macro_mw
===================== ======= ========= ==========
u_probe.gen_bank      5,944   59.05     90.25
top                   290,516 21.39     21.39
u_page.u_heap         1,447   14.93     18.53
u_page.u_replay       1,421   14.76     18.36
u_page.u_index        498     7.29      7.29
u_probe.u_compare     1,563   2.67      2.67
u_page.u_encoder      1,891   2.61      2.61
u_page.u_packer       1,566   2.23      2.23
u_probe.u_allocator   3,558   2.09      2.09
u_page.u_estimator    1,181   1.72      1.72
===================== ======= ========= ==========

Note that synthesis flattened the logic, so every combinational cell
(``_NNNNN_``), the whole clock tree and every repair buffer sit at the top
level. The units hold only their registers, clock gates and macros, and
"top" holds the rest (290,516 cells with the fill cells).

The largest register groups (bit index removed), BIST workload:

====================================================== ====== ============ ============ =====
register group                                         bits   mW           uW/bit       DFFE
====================================================== ====== ============ ============ =====
``u_page.u_packer.u_beats.entry``                      1,164  1.616        1.39         all
``u_page.u_encoder.u_beats.entry``                     582    0.800        1.37         all
``u_probe.u_compare.cmp_key``                          512    0.721        1.41         no
``u_probe.gen_bank[3].u_bank.u_key.rdata``             256    0.714        2.79         all
``u_probe.u_compare.stage_value``                      512    0.704        1.38         no
``u_probe.gen_bank[*].u_bank.u_key.rdata``, 7 banks    7x256  0.671-0.701  2.62-2.74    all
``u_page.u_encoder.u_words.entry``                     368    0.511        1.39         all
``u_page.u_encoder.accumulator``                       256    0.363        1.42         all
``u_page.u_packer.accumulator``                        256    0.363        1.42         all
``u_page.u_heap.gen_macro[*].u_sram.rdata``, 3 macros  3x128  0.310-0.327  2.42-2.55    all
``u_page.u_replay...u_sram.rdata``, 2 macros           2x128  0.312-0.319  2.44-2.49    all
====================================================== ====== ============ ============ =====

Every DFFE-style group in the list draws at least 1.37 uW a bit, which we
read as clocked every cycle at 1.175 GHz, with the enable acting on the data
input only. The packer and encoder beat buffers draw the same at full insert load
(1.42 and 1.35 uW a bit). The script's full list, with the insert table's,
is in its output.

Hold buffers by class
---------------------

``scripts/hold_classes.tcl`` follows each chain of ``hold*`` instances forward
through logic to register, latch, gate and macro pins and output ports, and
backward to registers and input ports. A chain is classed by its startpoints
when one is an input port (stream ports ``s_axis_*`` and ``m_axis_tready``
first, then the test ports), and otherwise by its endpoints: a macro pin
(by macro type and pin group, and whether the launching registers are under
``u_mbist``), then a lockup latch, the SI pin of a scan register, and a D pin.
The added delay of a chain is the time from its first buffer's input to the
loads of each buffer, which is the cell delays and the nets they drive, on
late arrivals, the larger of rise and fall. Each corner ran in a session of
its own in mode func, propagated clocks, with the run's extraction::

    HOLD_RUN=build/signoff/full HOLD_CORNER=FF HOLD_TABLE=chains_FF.tsv \
      openroad -no_splash -threads 4 -exit scripts/hold_classes.tcl
    HOLD_RUN=build/signoff/full HOLD_CORNER=SS HOLD_TABLE=chains_SS.tsv \
      openroad -no_splash -threads 4 -exit scripts/hold_classes.tcl

The script fails unless its chains hold every ``hold*`` instance of the
layout. Both runs found 3,540 buffers in 2,411 chains::

    hold classes FF: 3540 hold buffers in 2411 chains
    hold classes: 3 chains untimed in mode func
    hold classes: 1716 buffers at macro inputs by name: rebuffer 1712, load_slew 3, hold 1

======================================= ======= ====== ============= =============
class                                   buffers chains FF mean / max SS mean / max
                                                       (ps)          (ps)
======================================= ======= ====== ============= =============
stream input ports                      1,439   508    47.6 / 106.2  103.8 / 234.0
test input ports (``scan_in*``,         21      9      61.6 / 116.9  129.0 / 253.4
``scan_en``), 6 chains timed
fakeram7_256x256 ``wd_in``, mission     29      29     16.9 / 17.6   37.0 / 38.6
fakeram7_256x256 ``wd_in``, BIST and    1       1      27.6          60.7
mission launch
fakeram_256x128 ``addr_in``, mission    1       1      17.9          39.7
fakeram_256x64, any pin                 0       0      n/a           n/a
scan paths (SI)                         933     804    22.7 / 73.5   50.2 / 162.2
lockup latches                          11      9      21.3 / 48.0   47.1 / 106.1
register to register (D)                1,105   1,050  17.6 / 43.3   38.2 / 96.1
total                                   3,540   2,411
======================================= ======= ====== ============= =============

The stream inputs take 41% of the hold buffers, nearly all into the input
stage's ``skid_data``, ``second_part`` and ``first_part`` registers (1,410
buffers, by each chain's first endpoint), and their chains
are the longest (2.8 buffers each on average). The 29 mission chains at the
fakeram7_256x256 inputs all end at ``u_probe.gen_bank[4]``'s key macro
``wd_in`` pins, the macro of the worst macro input hold at FF in the release
record. The scan_en chains (3 of the test input class) reach only the SE
pins, which mode func holds constant, so they have no arrival and no delay
here. Three chains reach more than one class of endpoint; none was cut short.

The clock report's "1716 hold buffers at macro inputs" counts every BUF* and
HB* cell in series on the macro input nets. We followed those nets back from
each macro pin exactly as its ``hold_buffers`` proc does and sorted the
buffers by name: 1,712 are ``rebuffer*`` from design and setup repair, 3 are
``load_slew*`` and 1 is a ``hold*`` buffer. Hold repair has placed almost
nothing directly on the macro inputs.

Worst setup paths through hold buffers
--------------------------------------

``scripts/hold_paths.tcl`` takes the 20 worst setup paths at SS (one an
endpoint, over every path group) in one mode, with the run's SS extraction,
and gives for each the number of ``hold*`` buffers on it and the time they
take (each buffer from its input pin to the next pin of the path)::

    SIGNOFF_MODE=func HOLD_RUN=build/signoff/full \
      openroad -no_splash -threads 4 -exit scripts/hold_paths.tcl

and the same with bist, tap, capture and shift, each in a session of its own.

The worst func slack is +25.6 ps (25.573), as in sign-off's
``timing/func/SS/setup.rpt``. Its path carries seven hold buffers in two
chains, on either side of the input stage's AND gate::

     340.000  670.753 v input external delay
       2.279  673.032 v s_axis_tdata[86] (in)
      35.362  708.394 v input429/Y (BUFx2_ASAP7_75t_R)
      31.189  740.146 v hold32471/Y (BUFx2_ASAP7_75t_R)
      28.407  768.595 v hold32472/Y (BUFx2_ASAP7_75t_R)
      28.186  796.847 v hold33843/Y (BUFx2_ASAP7_75t_R)
      30.276  827.168 v _132072_/Y (AND2x2_ASAP7_75t_R)
      29.220  856.452 v hold30604/Y (BUFx2_ASAP7_75t_R)
      28.056  884.537 v hold30605/Y (BUFx2_ASAP7_75t_R)
      39.004  923.566 v hold30606/Y (BUFx4_ASAP7_75t_R)
      31.765  955.384 v hold30607/Y (BUFx2_ASAP7_75t_R)
      ...
    1070.015   data arrival time
      25.573   slack (MET)

(input pin lines left out). The seven buffers take 216.2 ps of the path at SS.

The 13 of the 20 worst func paths that carry hold buffers:

==== ======== ===== ======== ============================ ======================================================
rank slack    hold  hold     start                        end
     (ps)     bufs  (ps)
==== ======== ===== ======== ============================ ======================================================
1    25.6     7     216.2    ``s_axis_tdata[86]``         ``u_page.u_input.first_part[86]``
2    26.2     4     131.5    ``s_axis_tuser[0]``          ``u_page.u_input.first_part[41]``
3    28.7     5     205.5    ``s_axis_tdata[85]``         ``u_page.u_input.first_part[85]``
4    31.0     6     211.0    ``s_axis_tdata[107]``        ``u_page.u_input.first_part[107]``
5    33.6     6     210.0    ``s_axis_tdata[31]``         ``u_page.u_input.first_part[31]``
8    35.0     7     220.6    ``s_axis_tuser[0]``          ``u_page.u_input.skid_data[222]``
11   36.6     6     199.7    ``s_axis_tdata[80]``         ``u_page.u_input.first_part[80]``
13   38.2     6     202.7    ``s_axis_tdata[24]``         ``u_page.u_input.first_part[24]``
14   38.8     4     117.8    ``s_axis_tuser[0]``          ``u_page.u_input.first_part[110]``
15   39.1     7     215.8    ``s_axis_tuser[0]``          ``u_page.u_input.skid_data[126]``
17   40.4     2     71.1     ``u_probe.u_arbiter.oldest`` ``u_probe.u_arbiter.group_horizon[62]``
18   42.0     5     197.1    ``s_axis_tdata[84]``         ``u_page.u_input.first_part[84]``
19   44.2     6     209.6    ``s_axis_tuser[0]``          ``u_page.u_input.skid_data[156]``
==== ======== ===== ======== ============================ ======================================================

The other seven (ranks 6, 7, 9, 10, 12, 16 and 20, from +34.0 to +46.1 ps) run
from ``u_page.u_encoder.found_end[2]`` into ``u_page.u_encoder.u_runs.entry``
and from ``u_page.u_config.ratio`` into the estimator, with no hold buffer.
Modes bist, tap and capture gave the same 20 paths with the same figures, as
sign-off's reports give the same worst slack in all four. In mode shift (clk
at 200 MHz) the worst slack is +404.8 ps (``rst_n`` into
``u_reset_sync.u_sync.meta``), as in sign-off, and none of the 20 worst paths
carries a hold buffer. They are ``rst_n`` and the BIST status registers into
``u_tap.dr_shift``, from +404.8 to +663.7 ps.

Every path through the input stage above carries four to seven hold buffers,
which take 118 to 221 ps at SS. The same paths are the stream input class of
the table above, whose chains add 47.6 ps on average at FF.

The timing sessions read sign-off's own copy of the register libraries
(``liberty/`` in the run), as sign-off does. That copy has no when condition
on the clock gates' CLK to GCLK arcs. With the platform's libraries the func,
bist, tap and capture results and the hold classes were the same, but the
shift slack came out at +409.9 ps, 5.1 ps off sign-off, because the clock
arrival that the port budgets count from moved from 322.9 to 317.8 ps.

Not done
--------

- The class table times every chain in mode func only. Chains that matter in
  another mode alone (scan_en in shift, for one) are counted but not timed.
- A chain with an input port among its startpoints is classed by the port,
  even where a register also feeds the same logic.
- The launch of a macro input is BIST only where a ``u_mbist`` register is
  found behind the chain. The wrappers' own test registers (``local_*``) count
  as mission: the 29 ``wd_in`` chains start at ``u_probe.gen_bank[4]``'s
  ``key_q`` and its key wrapper's ``local_data_sel``.
- No power figure was measured at the gate level beyond sign-off's own
  tables, and no hold slack was recomputed here; sign-off's FF hold reports
  stand as released.
