r06 to r08: clock tree and the first routes
===========================================

The clock step takes the 26 SRAM clock pins off the tree before it is built,
then hangs each back on the register tree behind a buffer beside its pin, at a
tap chosen from the FF arrival of the macro's input registers. Soft blockages
keep placement out of the channel mouths, and the global route gets its own
per-layer capacities.

r06 (the RTL of 060886d with the first version of these stages) routed to GDS.
Its global route left one gcell edge at exactly its capacity, which the first
version of the route check counted as overflow, and the detailed route left four
M4 spacing markers where the stacked index macros abut:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_024379_ inst:u_probe.gen_bank\[4\].u_bank.u_index.u_macro
     bbox = (109.2940, 43.0320) - (109.3180, 43.0800) on Layer M4

The route check now counts only edges whose usage exceeds their capacity, and
stacked macros stand 1.08 um apart. The gap moved the congestion to the key
channel mouths, which overflowed by one track at two edges. Blockages 10 um deep
and an M3 reserve of 10% in place of 20% cleared them: r07 had no overflow and
no router violation.

The flow gate on r07 then found 140 supply pins unconnected, all on the macro
clock buffers that the clock step adds after the grid was joined. r08 connects
them and passes the gate.

============================== ========== ========== ==========
figure                          r06        r07        r08
============================== ========== ========== ==========
global-route overflow           1 at cap.  0          0
router violations               4          0          0
setup WNS after the tree (ps)   -10.0      +9.1       +9.1
hold after the tree (ps)        +15.0      +14.9      +14.9
setup at route, flow gate (ps)  n/a        +34.5      +34.4
hold at route, FF (ps)          n/a        +14.1      +14.1
unconnected supply pins         n/a        140        0
============================== ========== ========== ==========

The project's clock report on r08 (extracted, one corner a session):

.. code-block:: text

   func SS: 23307 registers from 334.8 to 381.4 ps (skew 46.6 ps), macro clock pins up to 338.6 ps
   func FF: 23307 registers from 195.5 to 230.8 ps (skew 35.3 ps), macro clock pins up to 224.0 ps
   FAIL func SS: register insertion 381.4 ps over 380 ps
   FAIL func FF: macro u_probe.gen_bank[5].u_bank.u_key.u_macro leads its input registers by -26.4 ps, under 20 ps

Insertion misses 380 ps by 1.4 ps, and five macros (key banks 4 and 5 in the
far south-west, index bank 7 and replay slot 1) lead their input registers by
less than 20 ps at FF. Hold at those macros is met by repair buffers, but the
advance that finding R11 asks for is not there. The branches to the far macros
need repeaters or a trunk that reaches the south row; both stay open.

Not run on r08: the sign-off command's timing, power, IR drop, DRC and LVS.
