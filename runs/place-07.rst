place-07: clock gates beside their units
========================================

The 27 core clock gates and the control gate of place-06 stood where the placer
left them, next to their enable logic. A gate's gated net spans all its registers,
so the gate can sit anywhere inside that box without changing the net's length,
and the enable net then decides. Gate ``g_lane[8]`` stood at (174, 148) with its
426 registers around (71, 48), 210 um away. A leaf tree hung from such a gate
would have crossed the core, against the architecture's plan of a gate beside each
unit and shallow leaf trees below it.

Fix
---

After the timing-driven global placement, ``flow/clock_gates.tcl`` moves each gate
to the median of its registers. The cells of its enable that drive nothing else
(the enable flop and the gate that ORs in the reset) move with it, so the enable is
still registered beside its gate as the architecture's timing plan asks. The scan
connection out of the enable flop is not counted as a load. Repair and detailed
placement then legalize the moves.

The same run is the first with the slow and fast corners loaded together
(``CORNERS = slow fast``), so the placed hold figure is now the fast corner's, with
ideal clocks.

Results
-------

==================================  =================  =================
Figure                              place-06           place-07
==================================  =================  =================
setup WNS, SS aged, ideal (ps)      +24.6              +21.8
setup TNS (ps)                      0.0                0.0
hold WNS, ideal (ps)                +7.5 (SS)          -20.1 (FF)
gate to its registers, median (um)  22 to 210          6 to 24
aligner gate (registers die-wide)   63                 54
SLVT share                          4.1%               3.5%
==================================  =================  =================

The aligner's 2,980 registers include the lane-group copies of the window row,
which lie over the whole lane array, so its gate stays at their median near the
middle of the core. The clock report checks after routing that every gate lies
within the middle 80% of its registers in both directions.

Unchecked here: everything after placement (see cts-01 and route-01).
