r21: port budgets after the clock tree
======================================

The stream ports are budgeted against the register nearest the mean clock
arrival (340 ps on ``s_axis_*``, 425 ps on ``m_axis_*``). Before the tree that
reference is the ideal clock edge. The clock tree step reads the constraints
again once the tree is built, so that repair works against the reference
register. In every run up to r19 the flow's timer then warned, at all 310
output ports (``s_axis_tready``, the 292 ``m_axis_*`` outputs, ``scan_out`` and
``tdo``), that each port's minimum output delay lay over its maximum, and that
both counted as given. The README listed this as a reason why the flow gate's
port slacks might read too well. ``tools/README.rst`` keeps the tool's own
message.

Cause
-----

The second read does not start from empty ports. The clock tree step loads the
placed design with the constraints written after placement, whose budgets count
from the ideal edge, and the read after the tree replaces them one bound at a
time, because each port gets its ``-max`` and its ``-min`` in two commands. Each
command called ``at_mean_arrival`` afresh, and that call updates the timer,
which walks every register clock pin at both corners. So the timer was updated
while each port had its new maximum against the reference register and its old
minimum against the ideal edge. A hold check against the ideal edge ignores the
whole insertion delay of the capturing side.

We put the tree step's database of r17 into that state by hand, with only the
``-max`` of ``m_axis_tdata`` set again, and timed the hold path at FF:

=================================================  ======================  ==========
budgets of ``m_axis_tdata[*]``                     required (hold, FF)     slack
=================================================  ======================  ==========
both against the ideal edge                        8.0 ps                  +246.6 ps
``-max`` against the register, ``-min`` ideal      8.0 ps                  +246.6 ps
both against the register                          204.4 ps                +50.1 ps
=================================================  ======================  ==========

The state lasted only until the next command of the same read. After the whole
file, every port held both bounds against one register, and the constraints
that the step wrote (``4_cts.sdc``) were the same as those of a clean read.
Repair after the tree therefore saw the right budgets in r17 and r19, and the
warning did not mean that sign-off's budgets had been missed there.

A second effect does reach the flow gate. The step writes the reference it chose
before repair (``u_probe.u_allocator.gen_write[1].key_q[389]``) into its
constraints, and global routing, detailed routing and the gate keep that
register. On the final layout it is 7.6 ps after the mean arrival at SS
(302.9 against 295.3 ps) and 5.3 ps after it at FF (197.1 against 191.8 ps),
while sign-off takes the register nearest the mean on the layout it judges, at
each corner.

Fix
---

- ``flow/cts.tcl`` removes the budgets of the first read, for every clock and
  port, before it reads the constraints again, so that no port ever holds bounds
  against two references.
- ``constraints/stavanger_dict.sdc`` takes the reference once for each clock,
  ahead of every budget, as the sign-off helper's notes show. The ``-max`` and
  ``-min`` of a port then name the same register by construction, and the
  helper's walk over the register tree runs twice a read instead of 17 times.
- ``scripts/flow_gate.tcl`` reads the constraints again after the tree stages,
  once the routing estimate is in place, so that its port slacks count from the
  mean arrival of the layout that it judges.

Runs
----

r21 is the flow with the fix, from the commit that adds this record, built
with ``make final THREADS=4``.
The flow's timer gave no warning on the port budgets. The constraints after
the tree, the routed DEF and the final DEF are identical to r17's, because the
budgets that repair saw were already right. r17's layout (rebuilt from
``6dcb9ca`` at four threads, also identical) is the layout before the fix.

Sign-off figures are from ``signoff run signoff/stavanger_dict.toml --only
slack`` on that layout (``build/signoff/ports_1`` before the fix,
``ports_2`` after), mode func. Sign-off's reference registers are
``u_probe.u_allocator.entry_pending[9]`` at SS (296.4 ps) and
``u_probe.gen_bank[7].u_bank.u_key.part_fail[15]`` at FF (193.7 ps). The flow
times its own mode, with ``scan_en`` and ``test_mode`` free, on estimated
parasitics. Each figure is the worst path of its port group in ps, setup over
hold. After the tree it is the same before and after the fix.

======================== ====== ============= ============= ============= =============
port group               corner after tree,   flow gate,    flow gate,    sign-off,
                                both          before        after         func
======================== ====== ============= ============= ============= =============
``s_axis_tdata`` in      SS     77.8 / 45.9   74.1 / 59.8   79.9 / 58.2   83.7 / 63.8
``s_axis_tready`` out    SS     99.1 / 216.1  61.0 / 262.9  64.3 / 279.3  122.1 / 267.9
``m_axis_tdata`` out     SS     98.4 / 119.4  90.7 / 104.7  89.1 / 110.4  118.2 / 137.0
``m_axis_tready`` in     SS     34.2 / 52.8   29.2 / 69.9   34.9 / 68.3   55.3 / 57.9
``s_axis_tdata`` in      FF     284.9 / 15.1  281.1 / 24.5  284.5 / 23.4  308.8 / 22.8
``s_axis_tready`` out    FF     255.8 / 113.5 246.7 / 128.5 248.8 / 138.8 283.8 / 133.8
``m_axis_tdata`` out     FF     242.7 / 49.0  244.5 / 39.1  243.4 / 42.5  268.7 / 60.6
``m_axis_tready`` in     FF     194.9 / 23.0  188.1 / 26.1  191.5 / 25.0  203.8 / 19.4
======================== ====== ============= ============= ============= =============

The worst paths are the same in the flow and in sign-off: ``s_axis_tdata`` into
the input stage's first-part and skid registers, ``u_mbist.bist_active`` to
``s_axis_tready``, the output data registers to ``m_axis_tdata`` and
``m_axis_tready`` into the output stage's clock gate enables (setup) and
``out_valid`` (hold). Lines from sign-off's timing tables, FF::

    slack  min  hold         0  0.019431  u_page.u_output.out_valid$_DFFE_PP_/D  m_axis_tready
    slack  min  hold         0  0.022803  u_page.u_input.skid_data[149]$_DFF_P_/D  s_axis_tdata[149]
    slack  min  output hold  1  0.060584  m_axis_tdata[33]  u_page.u_output.m_axis_tdata[33]$_DFF_P_/QN

and from the flow's hold path to ``m_axis_tdata[33]`` after the tree, FF::

    4.4  210.3 ^ u_probe.u_allocator.gen_write[1].key_q[389]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0  205.6   output external delay
        49.0   slack (MET)

With its own reference, the gate's hold slack at the two input groups at FF
comes within 0.6 ps (``s_axis_tdata``) and 5.6 ps (``m_axis_tready``) of
sign-off, against 1.7 and 6.7 ps before. The remaining gaps, up to 58 ps of
setup at ``s_axis_tready``, come from the global routing estimate against
sign-off's extraction and from the flow's mode, not from the budgets.

Not done
--------

- Repair at global routing still counts from the register that the tree step
  chose. On r21 it lies 5 to 8 ps after the mean, which tightens input setup and
  output hold and eases input hold and output setup by as much.
- The flow gate after the fix was run once, on r21. The sign-off run after the
  fix reads the same layout, so it checks only that the constraint change
  leaves sign-off's budgets as they were.
- The placement-stage constraints lose the background multicycle of
  ``u_mbist.bist_pattern``, since the scan swap replaces those registers in the
  floorplan step. The read after the tree restores it, so repair before the tree
  sees those paths at one cycle. This was noted here and not changed.
