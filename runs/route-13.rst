route-13: the SRAM clock gates in the layout
============================================

route-13 is the layout of commit 343ed53: the RTL of release 1.0 with a clock gate
in every SRAM wrapper (Dravite-VQE plan, section SRAM clock gates), on the same
outline and grid. Its pin placer moved 454 of the 610 signal pins along their
edges, which showed when the integration notes' pin table was read from its
views, so the release layout is route-14, with the pins of release 1.0 (run
record route-14). It was built four times side by side (runs A to D) from
the same netlist, and run B is kept. ``make final`` in the project's own build
folder gave the same DEF byte for byte (sha256 ``a9bffe27...0a6319``).

Feeding the gates
-----------------

Release 1.0 took each macro's clock pin off before the tree and fed it afterwards
from a copy of its nearest register leaf, placed at the pin and driven by a copy
of the buffer two levels above that leaf. That pin now hangs on the SRAM gate's
output, with no register below it, so the clock tree step had nothing to search.

- flow/clock_gates.tcl puts a gate whose only load is a macro clock pin on the
  row end beside that pin. At the median of its sinks it stood inside the macro.
- flow/clock_tree_pre.tcl takes each SRAM gate's CLK pin off before the tree, and
  stops the flow (FLW-972) if a macro has no gate of its own.
- flow/clock_tree_post.tcl feeds each gate from a copy of the buffer two levels
  above the nearest register leaf of the ungated ``core_clk`` tree, placed beside
  that buffer. The gate takes the place of the leaf copy. A gate below another
  gate stops the flow (FLW-984).
- flow/clock_trunk.tcl ends the trunk at every gate's CLK pin, so the feed nets
  to the SRAM gates keep to M6 and M7.

With the wrapper's ICGx2 on the 25 fF macro pin, the first build gave 138 ps of
clock transition against the 60 ps limit and SRAM pins at 258 to 284 ps, behind
every register. The flow now sizes the SRAM gates to ICGx8DC SLVT (38 ps,
slightly faster than the BUFx12 leaf that it replaces), while the netlist keeps
the wrapper's cell.

The clock report judges an SRAM gate at its macro's clock pin (the macro's corner
lies 20 to 84 um away), and gained an enable check: every gate's ENA must have a
setup and a hold check with positive slack at SS with ageing. A copy of the DEF
with bank S0's gate enable cut fails it (``no setup check, no hold check``), and
release 1.0's layout passes it for all 28 gates.

Runs
----

============================================  ==========  ==========  ==========  ==========
Run                                           A           B (kept)    C           D
============================================  ==========  ==========  ==========  ==========
setup margin of repair (ps)                   0           15          15          15
hold margin of repair (ps)                    0           0           0           15
SRAM gates locked past the row's end cap      no          no          yes         no
setup, flow's routed view, SS aged (ps)       +7.8        +26.9       n/a         -5.7 vs B
global-route edges over the reserve           1-2         1           2           1-2
============================================  ==========  ==========  ==========  ==========

With no setup margin (A) repair stopped at zero on the lane adders, and the
routed view read +7.8 ps. ``SETUP_SLACK_MARGIN = 15`` (B) reads +26.9 ps there
(route-12: +23.2 ps). A hold margin of 15 ps (D) gained 1.2 ps of hold in the
flow's view and lost 5.7 ps of setup, so it was not kept. Locking the SRAM gates
past the row's end cap (C) placed all seven exactly at their pins but left two
gcell edges over the reserve. Each overflow lay in the lanes or over a corner of
bank E1, none near the SRAM gates, and none was short of tracks. Global routing
of B leaves one gcell edge over the router's reserve and none short of tracks.
The ECO stage found nothing to repair (``eco: clean layout, nothing changed``).

Results
-------

Release 1.0 is route-12 (signoff-06). route-13's sign-off figures come from
signoff-09, its clock figures from the clock report, the transitions from the
transition report and the hold classes from ``make hold-classes`` on each routed
DEF.

=======================================  ==============  ==============
Figure                                   route-12        route-13
=======================================  ==============  ==============
setup slack, SS aged (ps)                +32.6           +35.9
hold slack, FF (ps)                      +5.2            +2.8
clock skew, all sinks (ps)               48.0            41.0
insertion delay (ps)                     266.0           263.1
SRAM clock pins (ps)                     218.0 - 244.8   222.1 - 234.0
trunk on M6-M7, overall / least gate     99.6% / 99.5%   99.7% / 99.3%
worst transition, clock / data (ps)      55.4 / 88.4     54.0 / 84.7
standard cells (layout checks)           81,630          81,205
SLVT share                               5.4%            5.4%
standard-cell area, sign-off (um2)       12,178.5        12,084
sustained power, sign-off (mW)           92.29           79.95
static drop, VDD / VSS                   0.92% / 0.84%   0.80% / 0.70%
=======================================  ==============  ==============

The SRAM pins arrive as follows, against 263.1 ps for the latest register:

================  ========  ===============================  ===============================
SRAM              pin (ps)  fed beside                       gate enable setup / hold, SS (ps)
================  ========  ===============================  ===============================
S0                234.0     ``clkbuf_3_1_0_core_clk``         334.9 / 274.7
S1                233.7     ``clkbuf_3_1_0_core_clk``         343.5 / 230.4
E0                224.0     ``clkbuf_3_1_0_core_clk``         361.1 / 229.9
E1                222.1     ``clkbuf_3_1_0_core_clk``         362.8 / 264.2
block buffer      223.9     ``clkbuf_3_0_0_core_clk``         408.7 / 233.6
row-above buffer  233.2     ``clkbuf_3_7_0_core_clk``         280.5 / 210.6
tile buffer       223.6     ``clkbuf_3_7_0_core_clk``         299.0 / 165.6
================  ========  ===============================  ===============================

Hold buffers by class
---------------------

=======================================  ==============  ==============
Class                                    route-12        route-13
=======================================  ==============  ==============
driving a shift input (SI)               34              41
in a chain in front of a shift input     7               11
SRAM data and address inputs             744             706
clock gate enables                       0               0
ports                                    961             925
register to register                     570             431
all hold buffers                         2,316           2,114
=======================================  ==============  ==============

The SRAM class fell by 38, because the SRAM pins now arrive later than in
route-12 at the early end (222.1 ps against 218.0 ps) and closer together. The
register class fell by 139 and the port class by 36 with the new placement and
tree. The enable paths of the seven new gates need no hold buffer, since each
gate is clocked before the registers that launch its enable.

Setup and hold against release 1.0
----------------------------------

Setup at SS aged gained 3.3 ps (+35.9 ps, signoff-09, against +32.6 ps in
signoff-06). The worst path is still a lane adder (``g_lane[10]``'s
``difference[13][1]`` to ``row_sum[10]``, in route-12 ``g_lane[4]``'s).

Hold at FF lost 2.4 ps (+2.8 ps against +5.2 ps). The worst path is now
``scan_in[0]`` to the shift input of ``u_block_buffer.block_word[19]``, the first
flop of chain 0. It is a port path: the port's hold budget counts from the mean
clock arrival of the port registers (132.8 ps at FF), while that flop is clocked
at 154.2 ps, 21.4 ps later, and the data path is 38 ps through one hold buffer
and one slew buffer. route-12's worst hold path, ``cur_tdata[54]``, has the same
cause (21.2 ps behind the mean). Neither involves an SRAM gate. The flow's own
view read +6.1 ps on this path, and in route-12 it read +2.0 ps where sign-off
read +5.2 ps, so port hold moves by a few ps either way between the two
extractions. A hold margin of 15 ps in repair (run D) gained 1.2 ps in the
flow's view for 5.7 ps of setup and an overflow, so it was not kept.

Not checked
-----------

- The row-above buffer's nearest ungated leaf is 85 um from its gate, so its
  feed is long. It is on M6 and M7 and within the clock transition limit.
- Bank E1's gate stands 4.9 um from its pin, against the clock report's 5 um
  rule, after legalization moved it 2.2 um off the row end. The layout is
  deterministic, so it stays there, but a change near it could break the rule.
- Global routing is close to its reserve: three of the four runs had one or two
  edges over it, run B one.
- In the flow's own view, with ``scan_en`` free, ``scan_en`` to ``scan_out`` is
  6 ps short after the tree (route-12: +2.9 ps). Neither sign-off mode has that
  path, since ``scan_en`` is held in function and timed at 100 MHz in shift.
