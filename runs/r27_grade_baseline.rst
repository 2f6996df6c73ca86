Run r27 at 0.800 ns: the 1.25 GHz grade before any change
==========================================================

Release 1.1's layout r27 was timed at the 1.25 GHz grade's period before
anything was changed for the grade. The layout, its extraction and its
netlist are those of release 1.1's sign-off run full7 (``make signoff`` at
``774f55f``). Nothing in the design, the constraints or the flow was changed
for this record.

Two runs give the figures:

* Sign-off run ``b1250_timing``: ``signoff run signoff/stavanger_dict_1250.toml
  --only timing`` at ``a9bba5b``, with the grade's synthesized netlist and DEF
  pointing at r27's files. The grade's configuration differs from release
  1.1's only in its locked limits and in ``CLK_PERIOD_PS = 800``.
* ``scripts/setup_classes.tcl`` on full7's database and SS extraction, with
  ``CLK_PERIOD_PS=800`` in each of func, capture, bist and tap. At 851 ps the
  same script gives +30.3 ps in func, which is full7's own figure.

Slack
-----

Setup at SS misses in func, capture, bist and tap by the same amount. Hold at
FF, the electrical limits and every other timing check pass::

    FAIL  slack        116 of 120 items passed
          fail setup/func/SS: -0.020688 ns (at least 0), s_axis_tuser[0] to
          u_page.u_input.first_part[79]$_DFF_P_/D; 12 of 51436 endpoints miss,
          by 0.096 ns in all

The twelve failing endpoints fall into two classes. The table is the same in
all four modes:

======================== ========= ========== ==========
class                    endpoints worst (ps) TNS (ps)
======================== ========= ========== ==========
stream inputs            6         -20.7      -37.0
stream outputs           0
macro read data          0
macro inputs             0
clock-gate enables       0
compare and allocate     0
other register paths     6         -19.8      -59.0
all                      12        -20.7      -96.0
======================== ========= ========== ==========

The failing stream inputs are ``s_axis_tuser[0]`` and ``s_axis_tvalid`` into
``u_page.u_input``. The other register paths all lie in
``u_page.u_estimator`` (``event_a_size`` to ``header_bytes``, about 730 ps of
mostly x1 logic). At a threshold of +150 ps the classes hold 470 stream
inputs, 139 stream outputs, 1,289 macro inputs, 151 clock-gate enables, 666
compare and allocate ends and 4,593 other register paths. None of the
compare and allocate paths fails.

The worst paths
---------------

The ten worst of the twenty, in func at SS. Skew is the capture clock latency
less the launch latency. For a port the launch is the register at the mean
arrival (340.7 ps), so the skew of a stream input is that of its capture
register against the mean. "Hold" counts every HB cell, "repair" the other
buffers and inverters that the layout flow inserted, and "extern" the input
delay with the port's driver.

==== ======= ====== ===== ===== ===== ===== ====== ==== ====== ==============================
rank slack   skew   LVT   RVT   SLVT  hold  repair wire extern end (x, y in um)
==== ======= ====== ===== ===== ===== ===== ====== ==== ====== ==============================
1    -20.7   -50.9  0.0   217.8 78.7  71.2  17.2   4.6  342.9  first_part[79] (18, 110)
2    -19.8   -44.8  268.4 104.2 355.4 0.0   9.4    2.2  0.0    header_bytes[8] (195, 158)
3    -17.2   -45.2  268.3 104.2 352.4 0.0   9.4    2.2  0.0    header_bytes[7] (196, 158)
4    -16.5   -45.0  246.4 137.4 352.4 0.0   9.4    2.2  0.0    header_bytes[6] (197, 159)
5    -7.0    -50.5  0.0   80.8  160.8 113.2 17.2   4.3  342.9  first_part[11] (16, 112)
6    -3.8    -51.1  0.0   133.0 24.5  127.0 74.6   8.0  342.9  second_part[112] (8, 91)
7    -2.6    -53.7  501.2 122.0 106.5 0.0   0.0    1.7  0.0    dictionary_25_3[18] (203, 148)
8    -2.4    -45.2  452.7 137.0 83.6  0.0   52.2   4.9  0.0    run_count[10] (203, 162)
9    -2.2    -50.2  84.1  136.3 24.5  38.1  72.1   10.5 342.9  first_part[32] (60, 104)
10   -2.1    -56.4  0.0   0.0   223.6 25.9  66.6   22.8 354.9  grp_last (188, 108)
==== ======= ====== ===== ===== ===== ===== ====== ==== ====== ==============================

No path goes through a macro. Every one of the twenty has 39 to 56 ps of
negative skew. The stream input registers of ``u_page.u_input`` are clocked
about 50 ps before the mean arrival from which the port budgets count, and
in ``u_page.u_estimator`` the capture registers are clocked about 45 ps
before the launch registers. Wire delay is small because the cell delays of
the extraction already hold most of the wire's effect.

Hold cells on the late paths
----------------------------

Thirteen hold cells (seven distinct) lie on nine of the twenty paths, 557 ps
in all, and 36 other repair cells (21 distinct) on sixteen, 924 ps. The stream
input ``s_axis_tuser[0]`` passes ``port_buffer_4`` (BUFx6f, 17.2 ps) and
``hold28030`` (HB1xp67, 38.1 ps) on its way to seven of the twenty ends, and
the worst stream path carries 71 ps of hold cells against its 435 ps. Two HB1
cells on these paths carry ``rebuffer`` names, so setup repair placed them as
small buffers.

Area budget
-----------

The frozen core (319.356 x 282.420 um) holds 16,219 um2 of cells at 63%
beside the 40,602 um2 of macros::

    Area: core 319.356 x 282.420 um = 90193 um2, 63% of it 56821 um2, macros 40602 um2, left for cells 16219 um2
    Area: layout cells 106247, 17344 um2, utilization 64.2%, +1124 um2 against the budget
    Area: synthesized cells 84524, 13693 um2, utilization 60.2%, -2526 um2 against the budget
    Area: synthesized with scan cells 84524, 15373 um2, utilization 62.1%, -846 um2 against the budget

The floorplan sizes the core from the synthesized netlist with its scan
flops (15,373 um2), so a netlist for the grade may grow by 846 um2 (5.5%)
before the frozen core stops it. The placed and routed layout is already
1,124 um2 over the 63% line, which the floorplan does not judge.

What this gives the grade
-------------------------

The grade misses by 21 ps on twelve paths, none of them through a macro or
the compare and allocate logic. The clock of the stream input and estimator
registers, the hold cells on the stream inputs and the small repair buffers
are the causes to work on first. Synthesis has 846 um2 of room.

Not run: mode shift (its clock stays at 5 ns), and the FF corner of the
classes (hold passes at FF in the sign-off run).
