Design review
=============

The plan was reviewed before design work began, on the requirements and the plan
alone. Each finding below comes with the case that breaks the plan, and the plan was
changed for every one. The specification and the interface specification hold the
fixes. A row marked **open** has no test or run yet.

Bench runs are named by their plusargs. Most of them run one or more of the vector
cases in ``tests/cases/``, named in parentheses:

* ``+test=fallback`` (fallback_full, fallback_limit, fallback_ratio, partial,
  close_order, count_load, slot_free, chunk_end_hold, first_fallback)
* ``+test=table`` (same_bucket, chunks, write_reuse, previous_group, stale_clear,
  entry_lifetime)
* ``+test=configuration`` (config, widths, runs, with the rate of the plain pages of
  runs measured)
* ``+test=backpressure +seed=3`` (full_insert and workload with input gaps and output
  backpressure)
* ``+test=workload`` and ``+test=peak`` (the case of the same name, with the rate
  measured)

``+test=bist`` covers IDCODE, BYPASS, start then abort, start and abort in one
Update-DR, a full run started inside an open chunk (open_chunk, then fresh_chunk after
the run), and ``rst_n`` after a run and during a run with start held at 1.
The two fault runs, ``+test=bist_faults +group=1`` and ``+group=2``, plant nine
faults in turn with a BIST run for each, among them a stuck-at in key bank 3, a
coupling fault in heap macro 1 and an address-decoder fault in index buffer 0. Each
BIST run also pulses ``trst_n`` in mid-run and drops ``rst_n`` around a status read.
The two resets runs, ``+test=resets +reset=rst_n +seed=1`` and
``+test=resets +reset=trst_n +seed=2``, start with both resets together at their
minimum lengths, the second from a random start state. Each then pulses its own reset
at its minimum length in every cycle of the BIST crossings (the crossing cases): in
clk cycles -1 to 3 of the start and of the abort level's change, for ``rst_n`` also
in the four cycles before (so that it is released in each cycle of the passage), and
in the tck cycles of the done passage. A status beat waits in the first cycle after
each ``rst_n``, and a TAP access starts in the first tck cycle after each ``trst_n``.
Both runs then drop ``rst_n`` in seven episodes (each phase of an input and an output
handshake, the sweep, and once with ``trst_n``), at 4 cycles and longer, and run the
workload with ``trst_n`` pulses. The Murphi models ``probe_pipeline`` and
``page_protocol`` run under ``make model``.

Round one
---------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A page of 1,024 values in three-slot beats takes 342 beats. With one buffer
       word a beat, 256 words wrap and a fallback replays 258 wrong values. The index
       buffer fails the same way.
     - high
     - Packing registers in front of the replay and index buffers, which are addressed
       by value count divided by four.
     - ``+test=fallback`` (partial)
   * - R2
     - New values a and b fall in one bucket in consecutive groups. The second group
       read the empty bucket, picks way 0 again, and its whole-word write erases a. A
       bucket can also take a fifth key.
     - high
     - Compare matches bank and bucket, not only value, against the previous group.
       Allocate ORs that group's ways into the bucket word before the free-way pick,
       the full check and the merge. Older in-flight inserts likewise.
     - ``probe_pipeline``, ``+test=table`` (same_bucket), ``+test=fallback``
       (fallback_full)
   * - R3
     - With one register a lane, a younger group read early has nowhere to keep its
       words, and the window falls back to one group at a time (59%, under 75%).
     - medium
     - A 320-bit lane register for each lane in each of the two window slots, in the
       cell budget and the band's routing.
     - ``+test=workload`` (``FIGURE sustained_lane_pct`` at least 75). Band congestion
       at the first global route: **open**.
   * - R4
     - Chunk k's last beat inserts v as index 37 and the next chunk's first beat
       carries v. Forwarding returns the old index, and the new chunk can write heap
       row 0 before the old row is read out.
     - medium
     - The input stalls at a chunk end until the pipeline drains and the dictionary
       read-out ends.
     - ``page_protocol``, ``+test=table`` (chunks)
   * - R5
     - 4-byte values with stale upper bytes hash to different buckets, so one value
       is entered twice.
     - medium
     - The input stage clears the bytes above the configured width.
     - ``+test=configuration`` (widths)
   * - R6
     - With start and abort as toggles, ``rst_n`` alone after a run makes the
       synchronized toggle look like a new start, and ``trst_n`` alone flips it.
     - high
     - Level requests, acted on when rising while idle. The edge register tracks the
       synchronized level during reset and after it.
     - ``+test=bist`` (``rst_n`` after a run with start held), both fault runs
       (``trst_n`` in mid-run), both resets runs (crossing cases, ``trst_n`` in
       traffic)
   * - R7
     - After a failing run at macro 12, address 0x7F, ``rst_n`` clears the result
       fields at once while done stays 1 on the TAP side, so a status read gives done
       with macro 0 and address 0.
     - medium
     - ``rst_n`` clears done only. Pass and the fields clear when a run starts.
     - The three fault runs (``rst_n`` at a seeded instant around a status read after
       the failing run)
   * - R8
     - ``rst_n`` falls in a cycle with ``tvalid`` and ``tready`` high. The upstream counts
       the beat and the input register is cleared.
     - medium
     - Superseded by round two, case 5. The handshake outputs come from registers
       that the synchronized reset clears.
     - Both resets runs
   * - R9
     - A control beat right after page N's tlast lowers the ratio from 60% to 40%.
       Page N (45%) is judged at the new setting and falls back. A width change
       replays at the wrong width.
     - medium
     - Configuration takes effect in stream order. A control beat waits until every
       earlier page is decided and sent.
     - ``page_protocol``, ``+test=configuration`` (config)
   * - R10
     - VSS bump sites at (50i, 50j) on a 304 x 268 die. 17 of 42 overhang the edge,
       and without them the south-east corner is fed from one site. VSS drop is about
       2.4 times VDD, over 3% at 1.25 times load.
     - high
     - The block origin sits on a VSS site. Every pad that overlaps the die feeds it
       over the part inside the die. Each rail's drop is reported on its own.
     - Sign-off ``ir`` and the per-rail drop report: **open**
   * - R11
     - The macro clock pin needs a buffer for the 60 ps slew. Tapping one level up
       puts the macro level with its input registers, and hold at FF is about 67 ps
       needed against 67 ps given.
     - medium
     - The macro branch taps two levels up for an advance of at least 20 ps at FF,
       measured. Hold cells are budgeted at the macro inputs.
     - Hold at FF in every mode, and the project's clock report of macro advance at
       FF: **open**
   * - R12
     - The K0/K1 channel carries 1,044 signals against 770 vertical tracks in 12 um,
       before straps and the clock trunk.
     - medium
     - Key channels about 23 um wide (core about 320 x 256 um at 63%, aspect 1.25),
       with escape over the key macros on M5 and M7.
     - First global route with no overflow: **open**

Also noted in round one, and settled in the specification:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - covered by
   * - An empty page, whose encoded size of one byte meets a plain size of 0.
     - No ratio check for an empty page. Its index page holds the bit-width byte alone.
     - ``+test=fallback`` (fallback_ratio, partial)
   * - Start and abort written in one Update-DR.
     - The order on ``clk`` is free. Either no run starts, or a run starts and is
       aborted.
     - ``+test=bist``
   * - BIST started during traffic.
     - Round two, case 2.
     - See round two, case 2
   * - The index-buffer read-out has no slack at full throughput.
     - It never pauses except under output backpressure.
     - ``+test=peak`` (``FIGURE peak_lane_pct`` 100), ``+test=backpressure +seed=3``

Round two
---------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Bucket X holds a stale way 0 (key A, generation 2, index 5). In generation 3,
       group n inserts A there as index 8. Group n+1 read X before that landed and
       inserts B. Allocate ORs n's insert onto the stale way and writes generation 3
       with index 13, so every later A in the chunk decodes to another value.
     - high
     - Every way that fails the valid and generation check is cleared before the OR.
       The pipeline model holds stale entries of an older generation.
     - ``probe_pipeline``, ``+test=table`` (same_bucket), ``+test=fallback``
       (fallback_full)
   * - 2
     - The TAP starts BIST between pages of an open chunk. The march overwrites the
       heap, while the entry count stays, so the dictionary page carries march data
       for the first page's indices. The plan said nothing of the ports or the chunk.
     - high
     - From an accepted start until the sweep after the run, the datapath is held in
       reset with both streams closed. Chunk state and configuration are cleared, and
       the open chunk is lost and must be resent.
     - ``+test=bist`` and the fault runs (both streams checked closed through every
       run, status beats answered after it), ``+test=bist`` (open_chunk, fresh_chunk)
   * - 3
     - ``rst_n`` alone during a run clears the ``clk``-side synchronizer. The level
       returns two cycles after release, just when the edge register stops tracking,
       and reads as a new start that blocks traffic for over 32,000 cycles.
     - medium
     - The ``clk``-side synchronizers have no reset. The edge register tracks the
       synchronized level during reset and for 4 cycles after, and the engine ignores
       both levels in that time.
     - ``+test=bist`` (``rst_n`` after a run and during a run, start held at 1),
       ``+test=resets +reset=rst_n +seed=1`` (crossing cases, ``rst_n`` released in
       each cycle of the start passage)
   * - 4
     - Done and pass each cross in their own synchronizer. On a good part they can
       land on successive ``tck`` edges, and a status read in between sees done with
       no pass. Simulation and timing analysis both miss this.
     - medium
     - Pass is a held result field, written at least one ``clk`` cycle before done and
       captured only under the synchronized done. Done crosses alone.
     - ``+test=bist`` and the fault runs (status polled back to back through the end
       of a run). The crossing itself is left to sign-off's crossing check, because
       a simulation cannot show it: **open**
   * - 5
     - Gating ``tready`` and ``tvalid`` with the asynchronously asserted reset makes
       them fall at any time, inside the neighbours' setup window, with no timing
       check on the path.
     - medium
     - Reset assertion is synchronized as well as release, and both outputs come from
       registers that the synchronized reset clears. The minimum ``rst_n`` length is 4
       ``clk`` cycles to cover the synchronizer.
     - Both resets runs, ``+test=backpressure +seed=3``
   * - 6
     - The pipeline model has one bucket, so two reads never compete and no bank ever
       queues two writes. A wrong retirement rule for the in-flight buffer, with a
       read of Y before an older queued write to Y lands, would pass.
     - medium
     - The pipeline model has two buckets in one bank, separate reads and queued
       writes. An insert stays in the buffer until every lane in the window was read
       after it landed.
     - ``probe_pipeline``, ``+test=table`` (same_bucket)

Round three
-----------

The protocol models reproduced R2 and round two's cases 1 and 6, and found the page
rules below. Their writer's decisions are rules in the specification, section
"Protocol models". Each counterexample is replayed by a vector case of its own,
named first in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - R2 reproduced. Without the previous-group path, G1 = (a, a) and G2 = (a, a) in
       consecutive groups give a the indices 0 and 1, both in way 0 of X.
     - high
     - Previous-group match by bank and bucket, ORed in before the free-way pick.
     - ``probe_pipeline``, ``+test=table`` (previous_group, same_bucket)
   * - M2
     - Round two, case 1 reproduced. Stale b and a sit in ways 0 and 1 of X. G1 and
       G2 = (a, a) read X one edge apart, and G2 ORs G1's insert onto stale b, giving
       key a | b with index 2.
     - high
     - Stale ways cleared in the lane word before any OR.
     - ``probe_pipeline``, ``+test=table`` (stale_clear, same_bucket),
       ``+test=fallback`` (fallback_full)
   * - M3
     - Round two, case 6 reproduced. G3 reads X six edges before G1's write to X lands
       and waits for Y behind G1's and G2's writes. An entry dropped five edges after
       landing gives a the new index 3.
     - high
     - An entry stays until no window lane holds a word read before it landed. Built
       as a re-read of a bucket with a pending write and a 4-edge lifetime after issue.
     - ``probe_pipeline``, ``+test=table`` (entry_lifetime, same_bucket),
       ``+test=workload``
   * - M4
     - Deciding a later page first sends it ahead of page p (two empty pages, the
       second decided first).
     - medium
     - Pages decided in close order. After a fallback of p, page p + 1 is plain with
       cause 0.
     - ``page_protocol``, ``+test=fallback`` (close_order, fallback_ratio)
   * - M5
     - Without the count load, a page with one new value and then a failure sends a
       dictionary page with one entry instead of none.
     - medium
     - The page-start count is taken before the page's first result and loaded at a
       fallback.
     - ``page_protocol``, ``+test=fallback`` (count_load, fallback_full,
       fallback_limit)
   * - M6
     - A slot freed at the decision is overwritten by a third page before the
       fallback replays it (two empty pages, the first decided but not sent, then a
       value of a third page).
     - medium
     - A page slot is freed when its page has been read out.
     - ``page_protocol``, ``+test=fallback`` (slot_free, partial),
       ``+test=backpressure +seed=3``
   * - M7
     - Releasing CHUNK_END when its dictionary page is queued lets a new value of the
       next chunk write heap row 0 before the read-out.
     - medium
     - A command waits until no page is held and the output queue is empty. CHUNK_END
       holds the input until its dictionary page has been read out.
     - ``page_protocol``, ``+test=fallback`` (chunk_end_hold), ``+test=table``
       (chunks), ``+test=backpressure +seed=3``
   * - M8
     - A fallback in the first page of a chunk has no entries to send, and an empty
       page has a plain size of 0.
     - low
     - An empty dictionary page goes out before the plain page. An empty page gets no
       ratio check.
     - ``page_protocol``, ``+test=fallback`` (first_fallback, fallback_ratio)

Round four: power grid and macro clock
--------------------------------------

After run r17 the budgets for IR drop, the power grid and the macro clock were
revised, and the revision was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The limits added 7, 4 and 2.5 mW to each macro on top of the SRAM Liberty,
       which already gives every macro 3.16 mW of clock power. BIST then came to
       260 mW with 205 mW in the macros, about 1.5 times the specified load, and
       the grid was judged against that.
     - high
     - The limits add 3.9 mW (256x256), 0.9 mW (256x128) and nothing (256x64), so
       every macro stays at or over its figure while its clock runs.
     - Runs pw2 on r17: power and IR with both workloads, before and after
       (record r20).
   * - P2
     - The corrected figures hold only while a macro's clock toggles. A heap macro
       clocked only on writes would be analysed at 2.6 mW against 4 mW.
     - medium
     - Macro clocks are never gated, as built. ``scripts/check_macro_power.py``
       compares each macro's analysed power in the power check's instance table
       with 7, 4 or 2.5 mW.
     - ``make signoff``, on the BIST and the full insert workloads.
   * - P3
     - One 0.544 um M7 strap of a rail every 21.6 um collects about 2 mA from up to
       25 um on either side of its M8 feed, about 20 mV on its own. Run r17
       dropped 15 to 20 mV even under the bumps.
     - high
     - M8 and M9 become an interleaved mesh of 2 um straps, and M7 gets a strap of
       each rail every 10.8 um (10% of the M7 tracks).
     - Run ir20 on r20 (1.48% and 1.54%), with the drop per layer from
       ``scripts/ir_layers.py``; the global route of r20 and of the sign-off
       layout.
   * - P4
     - A 16 um supply pin on M9 under a pad covers two or three straps of the other
       rail in the new mesh, a short, and breaks the 2 um maximum width of M9. The
       generator's default V6 and V8 arrays break the cut spacing at thousands of
       crossings.
     - medium
     - The supply pins are the own-rail strap segments under each pad. The V6 and
       V8 arrays use a 78 and 114 nm cut pitch.
     - Run phys20 on r20 (grid, routing, LVS and DRC of sign-off), and the
       abstract's supply pins in the hand-off check.
   * - P5
     - With the advance a means only, nothing bounds a macro clock that lags its
       input registers at FF. Every 8 to 10 ps of lag adds a hold buffer on every
       input of that macro (266 on a key macro).
     - medium
     - No macro clock may lag its input registers at FF. The clock report gives
       each macro's lead or lag and the hold buffers at its inputs, and fails on a
       lag.
     - The clock report on every tree change; sign-off hold at FF at every macro
       input (``scripts/macro_hold.py`` in ``make signoff``).

Round five: the 1.25 GHz grade
------------------------------

The plan's speed grade was reviewed before any layout of it, on the plan, the
grade's locked limits and release 1.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The outline is frozen at 91,497 um2, and the floorplan stops when the
       cells need more than the frozen core holds at 63% (about 16,200 um2).
       r27's netlist needs about 15,400 um2, so 5% of growth stops the grade,
       and a synthesis retargeted to 800 ps can add 20% or more.
     - high
     - The plan gives the area budget. Speed comes first from Vt swaps and
       sizing after placement, and synthesis settings and any RTL change must
       fit the same area.
     - Run record "Run r27 at 0.800 ns" (budget 16,219 um2 against 15,373 um2
       with scan); the floorplan check in every grade build and in CI
       (``grade_floorplan``).
   * - R19
     - The lock check compares every locked file, so a sign-off run at the 1.1
       or 1.0.1 release commit fails on the missing grade limits file, and the
       release notes' "commit from which 1.1 rebuilds" no longer holds as
       written.
     - medium
     - The release notes say that an older release commit needs the current
       lock's new file copied in. At the 1.2 commit the 1.175 GHz grade
       rebuilds r27's routed DEF, or is signed off again with every figure of
       release 1.1 kept.
     - ``make signoff`` of both grades in one clean clone at the release
       commit ``a324fe6`` (runs full8 and full8g: SIGNOFF PASS). The 1.175 GHz
       grade was signed off again on r30 and keeps every figure of release
       1.1's table; its DEF rebuilt byte for byte. The rebuild note is in the
       release notes' 1.2 section; a rebuild of 1.1 from ``774f55f`` with the
       file copied in was not run.
   * - R20
     - The locked netlist benches fix ``clk`` at 1.175 GHz, so the scan,
       four-state and SVF simulations cannot run at 0.800 ns without changing a
       locked file.
     - medium
     - They run as locked on the grade's netlist. They are zero-delay, so the
       period changes only the ratio of ``clk`` to TCK, and the notes say that
       the grade's period is not simulated there. The SVF's fixed wait holds at
       0.800 ns (32,398 cycles are about 1,300 of its 1,600 TCK).
     - The three netlist simulations on r33's netlist (``make GRADE=1250
       scan-sim xprop-sim svf-sim``, all passed), and on r34's in ``make
       GRADE=1250 signoff`` (run full8g): all passed.
   * - R21
     - A shift view at 0.800 ns would have no sign-off run to be read back
       against, since the shift clock is 5 ns in both grades.
     - low
     - Func and capture views at 0.800 ns, shift at 5 ns, each at SS and FF.
     - The grade's hand-off read-back (``make GRADE=1250 handoff`` in the
       release clone): every read-back passed, func and capture at 0.800 ns
       and shift at 5 ns, each at SS and FF, and the abstract matched the
       1.175 GHz grade's.
   * - R22
     - ``cells = 160000`` with the size check's ratio of 1.5 lets synthesis
       reach 240,000 cells, above the 110,000 that fit this machine in one
       level.
     - low
     - Kept in both grades. The setting is twice the level's estimate, and the
       grade has the same RTL. The area budget of R18 binds long before it.
     - The size check in both grades' record runs (rec30, rec33, rec34) and
       release runs (full8, full8g): passed.
   * - R23
     - Slices at a 266 um pitch put seven of eight origins off the 50 um bump
       grid, so a 16 um pad covers straps of both rails and the supply pins
       lie under no pad. No width between the aspect limit (about 264 um)
       and 270 um is a multiple of 50 um.
     - high
     - The slot pitch is 300 um, a multiple of the bump pitch, with at least
       30 um between slices; the integration notes give it.
     - The hand-off's slot read-back (``scripts/handoff_check_slots.py``,
       in ``make OUTLINE=narrow handoff``), which places the abstract at k
       times the pitch for k = 0 to 7 and finds every supply pin segment
       under a pad of its own rail. Run so far on release 1.2's abstract of
       r30 (passed at 350 and 300 um, failed at 266 and 321.5 um) and on the
       abstract of the derivative's study layout n13 (passed at 300 um,
       failed at 266 um); the derivative's release hand-off has not run. The
       derivative's IR run in recn09 failed at the clock root, not at the
       bumps, and passed on n13 (run record "Runs n01 to n18").
   * - R24
     - The band is 168.96 um tall and two stacked 84 um macros need
       169.08 um, so the moved macros form a third tier about 165 um wide,
       and the free core is smaller than the base's, not larger.
     - high
     - The specification budgets the third tier and the cell room, allows
       one narrow column in each row's spare and facing pairs in the band,
       and the floorplan check follows the chosen arrangement.
     - Runs n01 to n05: placement and first global route of five
       arrangements with their density maps and overflow, the choice of n01;
       the floorplan check on the derivative's placement in CI
       (``narrow_floorplan``) and in its release run.
   * - R25
     - Band macros clocked from the band's tree would sit behind clock gates
       or at the root anyway, and a gated macro clock voids the macro power
       figures.
     - medium
     - Every macro keeps an ungated branch of its own from the root net,
       trimmed to lead its input registers at FF.
     - The clock report on the study's trees (runs n01 to n05, least lead
       13.3 to 30.5 ps estimated, no macro lagging) and on n09 and n13 routed
       (least lead 25.8 and 52.5 ps at FF, none lagging); the macro power
       check on n09's parallel BIST run (recn09): all 26 macros at or over
       their figures. The derivative's release layout has neither yet.
   * - R26
     - Letting both grades move would change release 1.2's abstract and cost
       hours of serial sign-off runs.
     - medium
     - With ``OUTLINE`` unset every script takes the released path; r30's
       and r34's routed DEFs rebuild byte for byte at the release commit.
     - Both grades' flows to routing with the derivative's scripts (at
       ``54dabe2``, ``0202fa5`` and ``8744aa8``): ``5_route.def`` equal to r30's and
       r34's (SHA-256 ``f3787ded...`` and ``21a85db6...``), rebuilt at
       ``a324fe6`` on this machine for the comparison. Still to run: the
       same at the release commit in clean clones, with both grades'
       abstracts against release 1.2's.
   * - R27
     - The feed-point script read and wrote the 1.175 GHz configuration
       only, so the derivative's floorplan check would fail on a feed-point
       mismatch (35 VDD pads against 42), and writing them would rewrite the
       released configuration.
     - low
     - The feed points are written per configuration from that build's
       outline (``make OUTLINE=narrow sources`` writes the derivative's).
     - The checks on the derivative's placement in CI (``narrow_floorplan``),
       seen failing on an M9 strap moved by 0.54 um; the grade configuration
       check after the derivative's feed points were written: passed.

Found by mutation
-----------------

The mutation run of the sign-off command left one survivor in the write throttle,
and the bench case written for it shows the hazard that the throttle prevents.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Groups (a0, a1) and (c1, c0) put four new values into buckets x and y of one
       bank and leave the window a cycle apart, because c1 shares the read of y with
       a1. Their four writes issue one a cycle, and the second exit after them
       reloads the write register of c0 while its write is still pending. The lost
       write shows once the forwarding entry of c0 has gone, when c0 is numbered
       again as a new entry.
     - high
     - None needed in the RTL. The write throttle counts the distinct buckets of
       every exiting group and holds an exit until the group two exits back has
       issued its last write. The mutant that removes those counts is now caught.
     - ``+test=table`` (write_reuse), the assertion on write-register reloads in
       ``allocator.sv``
