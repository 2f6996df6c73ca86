Interface
=========

STAVANGER-DICT takes 64-bit value slots on a 256-bit AXI4-Stream, builds a Parquet
dictionary for each column chunk and returns index, plain and dictionary pages on a
second 256-bit AXI4-Stream. This document gives what is seen at the ports and in the
test registers. Everything a testbench or the reference model needs is stated here.
Byte ``k`` of a 256-bit beat is ``tdata[8k+7:8k]``, and multi-byte fields are little-endian.

Ports
-----

=================== ===== ====== =========================================================
port                dir   width  meaning
=================== ===== ====== =========================================================
``clk``             in    1      datapath, memory and BIST clock, 1.175 GHz
``rst_n``           in    1      datapath reset, active low, synchronized inside
``tck``             in    1      TAP clock, 50 MHz, asynchronous to ``clk``
``trst_n``          in    1      TAP reset, active low
``tms``             in    1      TAP mode select
``tdi``             in    1      TAP data in
``tdo``             out   1      TAP data out, changes on the falling edge of ``tck``
``s_axis_tdata``    in    256    input beat, four 64-bit value slots
``s_axis_tkeep``    in    32     byte enables; slot ``i`` is valid when bit ``8i`` is set
``s_axis_tuser``    in    2      bit 0: control beat; bit 1: reserved, ignored
``s_axis_tlast``    in    1      last beat of a page (data beats only)
``s_axis_tvalid``   in    1      input beat valid
``s_axis_tready``   out   1      input beat accepted when high with ``tvalid``
``m_axis_tdata``    out   256    output beat
``m_axis_tkeep``    out   32     byte enables of the output beat
``m_axis_tuser``    out   2      beat kind, see below
``m_axis_tlast``    out   1      last beat of a packet
``m_axis_tvalid``   out   1      output beat valid
``m_axis_tready``   in    1      output beat taken when high with ``tvalid``
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      scan test mode; gates the memories' enables
``scan_in``         in    16     scan chain inputs
``scan_out``        out   16     scan chain outputs
=================== ===== ====== =========================================================

``scan_en`` and ``test_mode`` must be low in mission mode. The input and output streams
follow AXI4-Stream rules: a beat transfers on a rising edge of ``clk`` where ``tvalid``
and ``tready`` are both high, and ``tvalid`` never waits for ``tready``.

Input stream
------------

Data beats
~~~~~~~~~~

A data beat (``s_axis_tuser[0]`` low) carries four value slots. Slot ``i`` is
``s_axis_tdata[64i+63:64i]`` and is valid when ``s_axis_tkeep[8i]`` is set. Other
``tkeep`` bits are ignored. Values enter the page in slot order, beat after beat, and
invalid slots are skipped, so any slot pattern, mid-page too, is legal.

The configured value width is ``W`` bytes (1, 2, 4 or 8). A value is right-aligned in
its slot. The input stage clears slot bytes ``W`` to 7 before anything else, and the
cleared 64-bit slot is what is hashed, compared and stored.

A page is the sequence of data beats ended by a beat with ``s_axis_tlast`` high. A beat
with ``tlast`` and no valid slot ends the page without adding a value, and a page may
hold no value at all. Any data beat, even one with no valid slot, opens a page. An
empty page gives an index page of one byte in dictionary mode, and a plain page with
an empty payload in plain mode. A page holds at most 1,024 values. If a beat would take the page
past 1,024 values, the page is closed before that beat, as if the previous beat had
carried ``tlast``, the beat starts a new page, and the protocol error flag is set.

Control beats
~~~~~~~~~~~~~

A control beat (``s_axis_tuser[0]`` high) carries a command in ``tdata[7:0]``.
``tkeep`` and ``tlast`` are ignored, and so are the other bits of a control beat. A
control beat is legal only between pages. One that arrives inside an open page is
dropped and sets the protocol error flag. The control beat itself is accepted at
once, and the beats behind it wait. A legal one takes effect once every earlier page
has been decided and its output sent, so configuration always follows stream order;
its handshake does not mean that it has taken effect. A chunk end in dictionary mode
holds the input until the dictionary page has been read out.

======= ============= ===========================================================
opcode  name          action
======= ============= ===========================================================
0x01    CONFIGURE     ends the open chunk, if any, as CHUNK_END does, then loads
                      the fields below for the pages that follow
0x02    CHUNK_END     ends the open column chunk
0x03    STATUS        sends one status beat
other   (none)        dropped; sets the protocol error flag
======= ============= ===========================================================

CONFIGURE fields:

============== ========== ============================================================
field          bits       meaning
============== ========== ============================================================
width code     [17:16]    ``W`` is ``1 << code`` bytes
ratio          [30:24]    share of the plain size, in percent; 0 is taken as 100
entry limit    [43:32]    largest dictionary size; 0 or above 2,048 is taken as 2,048
============== ========== ============================================================

After reset the width code is 3 (8 bytes), the ratio 100% and the entry limit 2,048.

Column chunks
-------------

A chunk opens with the first data beat after reset, after a CHUNK_END or after a
CONFIGURE. It stays in dictionary mode until a page falls back, and then in plain mode
until it ends. Ending a chunk with CHUNK_END (or CONFIGURE) works as follows.

* In dictionary mode the dictionary page is sent, after the chunk's last index page.
* In plain mode nothing more is sent, since the dictionary page went out at the fallback.
* The dictionary is emptied and the table generation is incremented. When the
  generation wraps from 15 to 0, the table is swept (256 cycles) before the next beat
  is accepted.

A CHUNK_END with no open chunk does nothing.

Dictionary
----------

Each value of a page in dictionary mode is looked up in the dictionary of its chunk.
A value seen before in the chunk gets its existing index. A new value gets the next
index, counting from 0 in the chunk, and is added to the dictionary. Within one beat,
lanes are numbered in slot order, so the earlier of two new values gets the lower
index, and a repeat within the beat gets the index of its first occurrence.

Hash and table
~~~~~~~~~~~~~~

The table has 8 banks of 256 buckets of 4 ways. The bucket of a value ``v`` is given by
an H3 hash. Let ``h`` be the 11-bit XOR of ``Q[i]`` over every bit ``i`` of ``v`` that
is set. The bank is ``h[2:0]`` and the bucket is ``h[10:3]``. ``Q[0]`` to ``Q[63]`` are,
in hexadecimal:

.. code-block:: text

   Q[0..15]   1e2 0f2 45d 1fa 19a 5ac 661 36e 34d 631 6d3 32a 306 0c0 5ba 076
   Q[16..31]  24d 14a 213 726 27c 371 701 1f2 38d 7eb 70f 4ae 2ee 7cb 4d7 522
   Q[32..47]  235 5be 1f3 2b4 09f 02c 522 464 244 773 2a4 318 1cd 204 2eb 38b
   Q[48..63]  658 615 76a 50a 023 1e1 508 688 3f3 34d 211 565 7b0 0ff 063 338

A way is live when its valid bit is set and its generation equals the chunk's. A value
hits when a live way of its bucket holds it. A new value takes the lowest way that is
not live. Stale ways (valid, older generation) count as free and are overwritten.

Fallback
~~~~~~~~

A page in dictionary mode falls back to plain for one of three causes.

===== ============ ==================================================================
code  cause        condition
===== ============ ==================================================================
1     full bucket  a new value finds no free way in its bucket
2     entry limit  a new value would take the dictionary past the entry limit
3     ratio        at page close, the encoded size exceeds the ratio share of the
                   plain size (``100 * encoded > ratio * plain``)
===== ============ ==================================================================

Causes 1 and 2 are checked value by value in page order, and the first value that
fails sets the cause. From that value on, nothing of the chunk is added to the
dictionary. The ratio is checked only for a page that reached its close without a
failure and holds at least one value. A value that meets causes 1 and 2 at once
reports cause 2. The encoded size is the exact payload length of
the page's index page (below) plus ``W`` times the number of entries that the page
added. The plain size is ``W`` times the page's value count.

When a page falls back, the dictionary is cut back to its size at the start of the
page, the dictionary page is sent with those entries (even when there are none), and
the page is sent again as a plain page, read from the replay buffer. Every later page
of the chunk is a plain page with cause 0.

Pages are judged in the order in which they closed. A later page that closed before
the fallback was decided is plain as well, even when one of its own values failed,
and the entries it added are dropped with the cut-back.

Output stream
-------------

Every output packet starts with a descriptor beat or is a single status beat.

=================== ======================================================
``m_axis_tuser``    beat
=================== ======================================================
0                   payload
1                   page descriptor
2                   status
3                   never sent
=================== ======================================================

A page is a descriptor beat followed by its payload. Payload byte ``k`` is byte
``k % 32`` of payload beat ``k / 32``. ``m_axis_tkeep`` is all ones on every beat but the
last payload beat, where it marks the low ``L % 32`` bytes (all ones when the length
``L`` is a multiple of 32), and the bytes beyond ``L`` are zero. ``m_axis_tlast`` marks
the last payload beat, or the descriptor when the payload is empty. Descriptor and
status beats have ``m_axis_tkeep`` all ones and unused bits zero. A status beat is a
packet of its own, with ``m_axis_tlast`` high.

Page descriptor
~~~~~~~~~~~~~~~

============== ========= ==============================================================
field          bits      meaning
============== ========= ==============================================================
kind           [1:0]     0 index page, 1 plain page, 2 dictionary page
cause          [3:2]     fallback cause, on the plain page that replays a page; else 0
width code     [5:4]     value width code of the chunk
bit width      [11:8]    index bit width (index page); else 0
value count    [27:16]   values in the page, or entries in the dictionary page
byte length    [47:32]   payload length ``L`` in bytes
============== ========= ==============================================================

Order of pages
~~~~~~~~~~~~~~

Pages leave in the order in which their input pages closed. A page that falls back
sends the dictionary page first and then its own plain page. At the end of a chunk
in dictionary mode, the dictionary page follows the last index page. A status beat
follows all output of the beats before its command.

Index page
~~~~~~~~~~

The payload is Parquet's RLE/bit-packed hybrid encoding of the page's indices, led by
one byte holding the bit width ``b``. With ``n`` entries in the dictionary at the close
of the page, ``b`` is 0 for ``n`` of 0 or 1, and otherwise the number of bits of
``n - 1``.

The indices are cut into blocks of 8 in page order. The last block may be short. A
block is uniform when all its indices are equal, and mixed otherwise. Runs are formed
as follows.

* An RLE run is a maximal sequence of consecutive uniform blocks with the same index.
  Its count ``c`` is the number of indices in those blocks. It is written as the
  ULEB128 varint of ``c << 1``, followed by the index in ``ceil(b / 8)`` bytes.
* A bit-packed run is a maximal sequence of consecutive mixed blocks. With ``g``
  blocks it is written as the varint of ``(g << 1) | 1``, followed by ``8g`` indices of
  ``b`` bits each, packed from the least significant bit of the first byte upward.
  The places of a short last block beyond the page's end are packed as zeros.

A page with no value has a payload of the bit-width byte alone. The payload length is
``1 + H + R * ceil(b / 8) + G * b``, where ``H`` is the total length of the run headers,
``R`` the number of RLE runs and ``G`` the number of blocks in bit-packed runs.

Plain and dictionary pages
~~~~~~~~~~~~~~~~~~~~~~~~~~

A plain page holds the page's values in order, each as its low ``W`` bytes. A
dictionary page holds the chunk's entries in index order, in the same form. Their
``L`` is ``W`` times the value count, and the payload is empty when that is zero.

Status beat
~~~~~~~~~~~

================ ========= ============================================================
field            bits      meaning
================ ========= ============================================================
opcode           [7:0]     0x03
entries          [19:8]    entries in the open chunk's dictionary
generation       [23:20]   table generation of the open chunk
plain mode       [24]      the open chunk has fallen back
protocol error   [25]      a protocol error since the previous status beat
pages            [47:32]   pages sent since reset, dictionary pages included, modulo 2^16
width code       [49:48]   configured width code
ratio            [56:50]   configured ratio, percent
entry limit      [75:64]   configured entry limit
================ ========= ============================================================

Width code, ratio and entry limit are the values in effect (a ratio of 0 reads 100,
an entry limit of 0 or above 2,048 reads 2,048). With no chunk open, entries and plain
mode read 0, and generation is the one the next chunk will use. The protocol error flag
is cleared by the status beat that reports it.

Resets
------

``rst_n`` resets the datapath, the memories' control and the BIST engine's control.
Assertion and release both pass a two-stage synchronizer, so ``rst_n`` must stay low for
at least 4 ``clk`` cycles. While the datapath is in reset, ``s_axis_tready`` and
``m_axis_tvalid`` are low, driven from registers. Beats that transferred before that
are lost with the rest of the datapath's state. After the release the table is swept
for 256 cycles, and ``s_axis_tready`` stays low until the sweep ends: the first beat
can transfer on the 259th ``clk`` edge after the first edge that samples ``rst_n``
high. Configuration returns to its defaults, the dictionary is empty and the
generation is 0. ``rst_n`` clears the BIST done flag, and leaves the BIST result
fields and the TAP as they are.

``trst_n`` resets the TAP controller and its registers alone. It is asserted
asynchronously and released through a two-stage synchronizer on ``tck``, so it must stay
low for at least one ``tck`` cycle. The TAP stays in Test-Logic-Reset on the first two
rising edges of ``tck`` after ``trst_n`` rises, whatever ``tms`` is, and follows ``tms``
from the third. It neither starts nor aborts a BIST run. A start or abort level that
``trst_n`` drops before the ``clk`` side has sampled it is lost, and one that was
sampled acts as written.
A Test-Logic-Reset entered through ``tms`` also clears BIST_CTRL. Both levels fall, so
this too never starts or aborts a run.

Memory BIST and TAP
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures ``0001``
and loads IDCODE on Test-Logic-Reset. ``tdo`` is 0 outside Shift-IR and Shift-DR and
has no enable; the chip's TAP gives its pin the inactive state.

=============== ====== ============ =================================================
instruction     code   data reg     length and contents
=============== ====== ============ =================================================
IDCODE          0001   IDCODE       32 bits, ``0x1D1C7001``
BIST_CTRL       1000   BIST_CTRL    2 bits: [0] start, [1] abort
BIST_STATUS     1001   BIST_STATUS  23 bits, see below
BYPASS          1111   BYPASS       1 bit, captures 0
others                 BYPASS
=============== ====== ============ =================================================

BIST_CTRL captures its current levels and loads new ones on Update-DR. Start and abort
are levels, each passed to ``clk`` by its own synchronizer. The BIST engine starts on a
rising start level while it is idle and abort is low. It aborts on a rising abort level
while it runs. To run again, start is written 0 and then 1. During ``rst_n`` and for 4
``clk`` cycles after its internal reset ends, at the second ``clk`` edge that samples
``rst_n`` high, the engine does not act on either level, so a reset of either side
alone never starts or aborts a run. When start and abort rise in one Update-DR, the
order in which the ``clk`` side sees them is free: either no run starts, or a run starts
and is aborted.

============== ======== =============================================================
field          bits     meaning
============== ======== =============================================================
done           [0]      the last run has ended; done falls when a run starts
pass           [1]      the last run ended with no miscompare and was not aborted
macro          [6:2]    first failing memory, 31 when aborted, 0 on a pass
address        [14:7]   its word address, or the position reached by an abort
background     [18:15]  its data background, 0 to 8
element        [21:19]  its march element, 0 to 5
(zero)         [22]     0
============== ======== =============================================================

Done crosses to ``tck`` through a synchronizer. Pass and the result fields are written
at least one ``clk`` cycle before done rises, hold still until the next run starts, and
are captured only under the synchronized done: while it is 0, bits [22:1] capture as 0.
They are cleared in the first cycle of a run. After an abort, macro is 31, pass is 0,
and address, background and element give the march position reached, which is the
next operation that would have been issued. An abort that reaches the engine after
the last operation may end the run as aborted or be ignored, and the position it then
reports is free. ``rst_n`` clears done and leaves the rest, so a status read around
it captures either done with the whole result or all zeros.

A run holds the datapath in reset, with both streams closed, from its start until the
table sweep after it ends: the first beat can transfer on the 258th ``clk`` edge after
the one at which the engine's done rises, after a whole run and after an abort alike.
The open chunk and any packet in progress are lost, and configuration returns to its
defaults.

The march runs on all 26 memories in parallel. Each background is run through the 14N
march ``{any(w0); up(r0,w1,r1); up(r1,w0,r0); down(r0,w1,r1); down(r1,w0,r0); any(r0)}``,
elements numbered 0 to 5. Background ``k`` is all zeros for ``k = 0``. For ``k`` from 1 to 8,
bit ``i`` of the 256-bit word is bit ``8 - k`` of ``i``, so background 1 alternates in
halves of 128 bits and background 8 alternates every bit. Narrower memories take the
low bits. ``w0`` writes the background and ``w1`` its complement. The first miscompare in
time is reported, the lowest memory number first, and the run goes on to its end.

====== ============================== ====================
number memory                         instance
====== ============================== ====================
0-7    key table, bank 0 to 7         256 x 256
8-15   index table, bank 0 to 7       256 x 64
16-19  value heap, 0 to 3             256 x 128
20-23  replay buffer, 0 to 3          256 x 128
24-25  index buffer, 0 to 1           256 x 64
====== ============================== ====================
