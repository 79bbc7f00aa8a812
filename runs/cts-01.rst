cts-01: clock tree with the SRAMs on the register tree
======================================================

The tree is built on the place-07 layout with SLVT ``BUFx12`` cells, clock wires
priced on M5, a skew limit of 40 ps for the tree builder and SLVT clock gates. The
seven SRAM clock pins come off their nets before the tree and go back on it
afterwards. The SDC is then read again with propagated clocks, so the port budgets
follow the tree, and setup and hold are repaired at the slow and fast corners
together with 10 ps of hold margin. Each trial took under a minute on 8 threads.

First trial
-----------

The first trial (cts-01a) joined each SRAM to the register leaf net whose driver
lay nearest its clock pin. No register leaf lies near the bank pins, so all four
window banks landed on one leaf net, up to 104 um from its buffer, and bank S0 was
clocked at 472 ps against 209 to 254 ps for the registers::

  472.43 source latency u_window_buffer.u_bank_s0.u_sram/clk ^
 -227.21 target latency u_window_buffer.source_even_word[19]$_DFF_P_/CLK ^
  253.55 setup skew

Data launched by the registers reached the SRAM inputs about 240 ps before the
SRAM's clock, and repair put in 10,966 hold buffers. ``ctrl_clk``, a tree of 369
sinks, reached its registers at 147 to 178 ps, about 75 ps before ``core_clk``,
although the two domains exchange data every cycle.

Fixes
-----

- Each SRAM now gets its own copy of the leaf buffer nearest its clock pin, placed
  at the pin and fed from that buffer's input. The SRAM is clocked at the depth of
  the leaves, with a short wire. The search stays below the SRAM's former net, so
  the two SRAMs on gated clocks stay behind their gates.
- Buffers are put in at the ``ctrl_clk`` port one at a time until its mean register
  latency reaches ``core_clk``'s. Four ``BUFx4`` cells brought it from 175 to 257 ps
  against 248 ps.

Results
-------

Estimated wires after the tree, slow and fast corners together:

=================================  ==============  ==============
Figure                             cts-01a         cts-01
=================================  ==============  ==============
SRAM clock, latest (ps)            472             256 (routed)
ctrl_clk mean latency (ps)         175             257
core_clk mean latency (ps)         248             248
hold endpoints before repair       4,682           4,330
hold buffers                       10,966          6,724
setup WNS after repair (ps)        +6.8            +4.9
hold WNS after repair (ps)         +4.4            +9.9
utilization after repair           57.9%           57.7%
=================================  ==============  ==============

The tree builder reports 23 ps of skew and 218 to 241 ps of latency for
``core_clk``, and 153 to 163 ps for ``ctrl_clk`` before the balance buffers. It
notes that the clock reaches the gates up to 183 ps before their last registers,
which is the gate and the leaf tree below it.

Most of the remaining hold buffers sit on scan paths: 3,199 of the 6,724 drive an
``SI`` pin and 2,514 more sit in chains in front of one. The chains were stitched
by location before the tree, so neighbouring flops in a chain can hang from
different gates. 513 drive SRAM write data, which needs about 50 ps of hold at
the fast corner. Reordering the chains by leaf after the tree would save most of
the first group, and is not done yet.
