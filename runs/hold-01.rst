hold-01: hold buffers by class, scan order after the tree
=========================================================

route-11, the first signed-off layout, carries 7,193 hold buffers. ``make
hold-classes`` (scripts/hold_classes.tcl) classes each hold buffer of a routed
DEF by the loads that it reaches through further hold buffers: a scan flop's shift
input (driven directly, or through more hold buffers in front of it), an SRAM
input, a port or a port's buffer, or else a register input.

Causes
------

- Scan. The chains were stitched by location after the first global placement,
  before the tree. Neighbours in a chain hung from different gates and leaves, so
  most shift links saw the skew of two branches of the tree, and 4,292 hold
  buffers sat on them.
- SRAM inputs. The SRAMs need 50 ps of hold at every corner. Their clock was a
  copy of the nearest register leaf, fed beside the leaf's parent, and at FF it
  came about 24 ps after the registers that launch their inputs (bank S0's clock
  at 163.8 ps against 131.3 ps for ``u_cur_input.q[138]`` into the block buffer).
  The same inputs had at least 393 ps of setup slack at SS, and the read paths at
  least 552 ps.

Fixes
-----

- flow/scan_restitch.tcl runs after the tree, before timing repair. It traces the
  16 chains from ``scan_in`` to their ``scan_out`` gates, takes every shift input
  off its net with the buffers and inverters that served only it, and cuts each
  domain's flops into its chains at the lengths that they had, in the order clock
  gate, leaf buffer and then placement within the leaf (nearest-neighbour tours
  at each level). The domain split (15 ``core_clk`` chains of 963 or 964 flops,
  one ``ctrl_clk`` chain of 367), the ``scan_out`` gating and the rule that no
  chain ends on a synchronizer's first stage are kept. The ``scan_out`` gate stays
  by its port, since a first trial that moved it to the last flop left
  ``scan_en`` to ``scan_out[13]`` 209 ps short. 397 of the 14,807 links cross a
  leaf. The chain order goes to the final views as ``scan_chain_order.txt``.
- Each SRAM clock copy is now fed from the buffer two levels above its leaf, never
  through a clock gate, so the SRAM is clocked one stage ahead of its registers.
  The SRAM clock pins arrive at 218.0 to 244.8 ps at SS against 266.0 ps for the
  latest register, and the clock report's skew over all sinks rose from 27.9 ps
  to 48.0 ps (limit 80 ps).

Results
-------

route-12 is the layout of commit c785ce9, with both fixes and the ECO stage
(which found nothing to repair). The sign-off figures come from signoff-06 for
route-12 and from signoff-05 for route-11 (its cell area from signoff-03 on
route-10, which has the same cells), the standard-cell power at TT from the
idle-power report, and the hold classes from ``make hold-classes`` on each routed
DEF. Setup and hold both gained: +3.0 ps at SS aged and +1.6 ps at FF.

=======================================  ==============  ==============
Class                                    route-11        route-12
=======================================  ==============  ==============
driving a shift input (SI)               3,703           34
in a chain in front of a shift input     589             7
SRAM data and address inputs             1,154           744
ports                                    967             961
register to register                     780             570
all hold buffers                         7,193           2,316
standard cells (layout checks)           86,771          81,630
standard-cell area, sign-off (um2)       12,572.7        12,178.5
sustained power, sign-off (mW)           93.06           92.29
sustained standard cells, TT (mW)        50.77           49.97
idle standard cells, TT (mW)             3.49            3.49
setup slack, SS aged (ps)                +29.6           +32.6
hold slack, FF (ps)                      +3.6            +5.2
clock skew, all sinks (ps)               27.9            48.0
=======================================  ==============  ==============

What remains
------------

- Scan, 41. These sit on the 397 links that cross from one leaf to another,
  where the two leaves' arrivals differ.
- SRAM inputs, 744. The 50 ps hold of the SRAM views is larger than a
  flop's clock-to-output and wire at FF even with the SRAM clocked one stage
  early. A second stage earlier would take the SRAM pins about 20 ps further
  from the registers and the skew over all sinks to about 70 ps, too close to
  the 80 ps limit, so it was not taken.
- Ports, 961. An input's hold budget counts from the mean clock arrival at the
  registers, with no minimum delay outside. At FF the worst input path
  (``cur_tdata[54]`` into ``u_cur_input.q[54]``, +5.2 ps in signoff-06) starts at
  the mean arrival of 133.9 ps, while its register is clocked at 155.1 ps. With
  8 ps of uncertainty and 6.9 ps of hold the path needs 36 ps from the port, and
  the input buffer gives 17 ps. Clocking the input registers ahead of their leaves
  would need useful skew that the tree builder does not give, and sign-off holds
  port registers within 30 ps of the mean. It was not tried.
- Register to register, 570. These follow the skew between leaves of different
  gates (up to 48 ps over all sinks) with the 8 ps hold uncertainty and the
  10 ps repair margin.

Not checked: the class of a buffer is taken from the structure of the routed
netlist, not from the path that made repair put it in. A buffer that serves a
shift input and a register input is counted with the scan classes.
