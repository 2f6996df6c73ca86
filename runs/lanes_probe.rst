The bench at LANES = 3 and 4
============================

The specification gave ``LANES`` as 2 to 4 and said that the throughput targets
hold per lane at any size. We ran the RTL bench at the other two sizes to see
what the input stage does there. The block is built at 2 lanes only, so these
runs change nothing in the layouts.

Each run is the bench of commit ``9d53528`` in the simulator at 0.851 ns, seed
1, with one extra top module that sets the size (``defparam
stavanger_dict_tb.dut.LANES = 3;``, or 4) beside the bench's own file list. The
bench's figures count in percent of two lanes' peak, so the table gives its
own lines and the rate per lane worked out from them.

====== ================================= ===================================== ===============
LANES  ``+test=peak``                    ``+test=workload`` (512 values)       per lane
====== ================================= ===================================== ===============
2      3,072 values in 1,535 cycles      8,192 values in 4,145 cycles          100%, 98.8%
3      3,072 values in 1,535 cycles      8,192 values in 4,205 cycles          66.7%, 64.9%
4      3,072 values in 785 cycles        8,192 values in 2,482 cycles          97.8%, 82.5%
====== ================================= ===================================== ===============

At 3 lanes the input splits each beat's four slots into groups of 3 and 1, so it
takes two values a cycle like the 2-lane block, and both targets are missed. The
specification now gives ``LANES`` as 2 or 4.

At 4 lanes a monitor on the stream handshake saw one wait, of 17 cycles, two
beats after the second of the peak case's page turns, while the index buffer was
read out::

    MON page 2 ends at edge 704 (beat 320)
    MON page 3 ends at edge 960 (beat 576)
    MON valid waited 17 cycles from edge 963 (after 3 pages)
    MON page 4 ends at edge 1233 (beat 832)

Not run: the bench's other tests at 3 and 4 lanes beyond these two (both ended
with BENCH PASS), and any synthesis at those sizes since run r01.

Correction of the specification's throughput sentence
-------------------------------------------------------

From this run the specification said that at 4 lanes the input takes a beat
every cycle within a page and waits at every second page turn. Issue 32 gave a
longer case: eight conflict-free pages of 1,024 values in full beats, with
``s_axis_tvalid`` and ``m_axis_tready`` always high. Pages 1 and 2 and the turn
between them took a beat every cycle. From page 3 on, the input took the new
page's first two beats and then held ``s_axis_tready`` low: 17 cycles in page 3,
15 in pages 5 and 7, and 1 in pages 4, 6 and 8, for 97.6% over the eight pages.
The three-page peak case above shows the same: its one wait starts two beats
into the new page. The specification's "Throughput" section now says where the
input waits. Its figure of 97.8% for the bench's peak case is this run's and
stands. The eight-page case was taken from the issue and not run again here, and
no test was added, since the block is built at 2 lanes only.
