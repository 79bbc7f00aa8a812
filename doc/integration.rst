Dravite-VQE integration notes
=============================

Dravite-VQE is one flat ASAP7 block, ``dravite_vqe``, with 84,167 placed
standard cells (2,466 of them spare cells) and seven single-port SRAMs on a die
of 249.75 x 167.94 um (core 245.43 x 163.62 um). The chip carries four copies,
one per channel. These notes give the chip team what it needs to place, supply,
clock and time the block. The ports and registers themselves are specified in
Dravite-VQE interface.

The figures below come from the routed layout of run route-17 (release 1.6),
its sign-off run signoff-19 with the fixed clock reference (SIGNOFF PASS), its
hand-off run handoff-08 and the project's reports on the same layout. Figures
that ``make handoff`` computes from that layout are marked "hand-off views of
route-17". A few figures were not measured again on route-17. Their sentences
say so and name the older run that they come from: route-16 of release 1.2.1
(hand-off run handoff-07), route-14 of release 1.1 (hand-off run handoff-03) or
route-12 of release 1.0 (hand-off run handoff-01).


Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the layout that
the sign-off configuration names, with a SHA256SUMS file of every view and of
the layout that it was written from. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``dravite_vqe.gds``
     - the GDS that sign-off checked
   * - ``dravite_vqe.lef``
     - abstract: outline, every pin with its layer and shape, M1 to M7 blocked
       over the whole die, the M8 straps as obstructions, VDD and VSS as M9 pins
   * - ``dravite_vqe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models at SS 0.63 V 100 C, at TT and at FF, from the routed netlist
       and its extracted parasitics; the derates are in the setup and hold arcs
       only (section Timing corners and derates)
   * - ``dravite_vqe.v``
     - the routed netlist, without fillers, decaps and taps
   * - ``dravite_vqe_supplies.v``
     - the routed netlist with VDD and VSS on every cell, fillers, decaps and taps
       included, for layout-against-netlist checks
   * - ``dravite_vqe_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics for each timing corner
   * - ``dravite_vqe_func_SS.sdc`` and the other five
     - constraints for each mode (``func``, ``shift``) and corner, with every
       port delay counted from the fixed clock reference
   * - ``dravite_vqe_scan_chains.txt``
     - every chain in shift order, one scan flop a line
   * - ``dravite_vqe_clocks.txt``
     - least, mean and most clock arrival over the register and SRAM clock pins,
       and the skew, for each clock at each corner
   * - ``dravite_vqe_clock_report.txt``
     - skew, insertion delay and the trunk's share on M6 and M7, at SS with ageing
   * - ``dravite_vqe_transition_report.txt``
     - worst transitions on clock and data nets, at SS with ageing
   * - ``dravite_vqe_idle_power_report.txt``
     - idle and sustained power of the standard cells, of each SRAM and of the
       whole block, at TT

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction under each corner's name. The timing models were written one corner
a session, from the functional SDC without its ``set_driving_cell``
lines, so that no arc counts a port driver. In them, two inputs of a gate on one
net are timed one at a time, as flat timing and sign-off time them. The SDC files
need neither a register pin nor sign-off's helper (section Port budgets).


Pins
----

All 610 signal pins lie on the edges that the requirements give them. Positions
are pin centres along the edge, in um from the die's lower-left corner (y on
the west and east edges, x on the south edge), from the hand-off views of
route-17. Every signal pin lies within 1 nm of its release 1.0 position, on the
same layer (pins check on route-17). The abstract of route-17 was not compared
shape for shape with that of an earlier release.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 18 20

   * - Interface
     - Pins
     - Edge
     - Layer
     - Position (um)
     - Notes
   * - window fill ``win_tdata``
     - 128
     - west
     - M6
     - 139.41 to 155.66
     -
   * - window fill ``win_tvalid``, ``win_tlast``, ``win_tuser``
     - 3
     - west
     - M6
     - 91.92, 139.28, 139.15
     -
   * - window fill ``win_tready``
     - 1
     - west
     - M6
     - 91.79
     -
   * - current blocks ``cur_tdata``
     - 256
     - west
     - M6
     - 9.87 to 54.16
     -
   * - current blocks ``cur_tvalid``, ``cur_tlast``, ``cur_tuser``, ``cur_tready``
     - 4
     - west
     - M6
     - 70.42 to 77.07
     -
   * - block records ``rec_tdata``
     - 64
     - east
     - M6
     - 75.28 to 91.15
     -
   * - block records ``rec_tvalid``, ``rec_tlast``, ``rec_tuser``, ``rec_tready``
     - 4
     - east
     - M6
     - 74.26 to 74.77
     -
   * - AXI4-Lite ``axil_``
     - 112
     - south
     - M5
     - 40.43 to 122.80
     - ``axil_awprot``, ``axil_arprot`` unread
   * - ``irq``
     - 1
     - south
     - M5
     - 112.91
     -
   * - ``core_clk``
     - 1
     - south
     - M5
     - 124.86
     - middle of the edge
   * - ``ctrl_clk``
     - 1
     - south
     - M5
     - 113.00
     -
   * - ``core_rst_n``, ``ctrl_rst_n``
     - 2
     - south
     - M5
     - 126.92, 190.48
     -
   * - ``scan_in``, ``scan_out``
     - 32
     - south
     - M5
     - 127.02 to 209.68
     -
   * - ``scan_en``
     - 1
     - south
     - M5
     - 137.48
     -

Each pin is one shape on its track at the die edge, 70 by 32 nm on M6 and 24 by
84 nm on M5. The LEF gives every shape, and the hand-off's pin check compares
them with the DEF that sign-off read.


Clocks
------

``core_clk`` runs at 1.1 GHz (909.1 ps) and ``ctrl_clk`` at 550 MHz (1818.2
ps). Both come from the same PLL, and every rising edge of ``ctrl_clk`` must
fall on a rising edge of ``core_clk``. The two domains exchange data every
cycle with no synchronizer, so the chip must deliver the two clocks to the
block's pins balanced to each other. The ``ctrl_clk`` pin may arrive from 20 ps
before to 20 ps after the ``core_clk`` pin, at every corner. Sign-off covers
that offset with extra clock uncertainty on every path between the two clocks
(section Timing corners and derates). Each clock has its own tree in the block,
and the ``ctrl_clk`` tree is balanced to the ``core_clk`` tree.

Insertion delay is the late arrival of the rising edge at a register or SRAM
clock pin, counted from the block's clock pin. Skew is the spread of that
arrival over all sinks of the clock. The figures are from the hand-off views of
route-17, with ageing at SS only.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 14 14 16

   * - Corner
     - Clock
     - Sinks
     - Least (ps)
     - Mean (ps)
     - Most (ps)
     - Skew (ps)
   * - SS aged
     - ``core_clk``
     - 14,472
     - 219.0
     - 264.0
     - 281.5
     - 62.5
   * - SS aged
     - ``ctrl_clk``
     - 370
     - 261.8
     - 264.9
     - 266.4
     - 4.6
   * - TT
     - ``core_clk``
     - 14,472
     - 162.5
     - 195.8
     - 212.5
     - 50.0
   * - TT
     - ``ctrl_clk``
     - 370
     - 195.1
     - 196.9
     - 197.9
     - 2.8
   * - FF
     - ``core_clk``
     - 14,472
     - 135.6
     - 163.4
     - 180.0
     - 44.4
   * - FF
     - ``ctrl_clk``
     - 370
     - 162.5
     - 164.0
     - 164.9
     - 2.5

The ``core_clk`` sinks include the seven SRAM clock pins. Each SRAM is clocked
through its own clock gate, placed beside the macro's clock pin and opened only
at the edges where the macro is accessed. The gate hangs from the ungated
``core_clk`` tree, fed from a copy of the buffer two levels above the nearest
register leaf. The tree step adds a repeater halfway along any such feed longer
than 100 um, and route-17 has no feed that long. At SS with ageing the SRAM
pins arrive at 219.1 to 264.6 ps (clock report on route-17). The block buffer's
pin is the earliest sink of the block, and bank S0's pin is the latest SRAM pin.
The ``ctrl_clk`` registers arrive on average 0.9 ps after the ``core_clk`` sinks
at SS (1.1 ps at TT, 0.6 ps at FF).

Over both clocks together the clock report on route-17 read 62.5 ps of skew and
281.6 ps of insertion at SS with ageing (limits 80 and 350 ps), with 99.7% of the
trunk on M6 and M7 and at least 99.1% on the way to each of the 35 gates. Over
the registers alone sign-off read 27.5 ps of skew (signoff-19). For balancing the
four engines, the chip's tree should balance the two clock pins of each engine
to each other, within the offset above, and take one insertion delay for the
engine at each corner from the timing models. It should not balance each pin to
its own mean arrival, because the block's own trees already balance the two
clocks from pins that arrive together. The models give the block's tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, as a
table over the clock's input transition, and the engine's insertion delay is
that of the ``core_clk`` pin.


Port budgets
------------

The budgets below are the external delays as signed off, counted from the mean
clock arrival at the block's registers. Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Mode ``func``
     - Mode ``shift`` (10 ns)
   * - ``win_``
     - 500 ps
     - 3 ns
   * - ``cur_``, ``rec_``
     - 365 ps
     - 3 ns
   * - ``scan_in``, ``scan_out``
     - 365 ps
     - 3 ns
   * - ``scan_en``
     - held at 0
     - held at 1
   * - ``axil_`` and ``irq``
     - 900 ps
     - 3 ns
   * - ``core_rst_n``, ``ctrl_rst_n``
     - one period of the pin's own clock (``set_max_delay``), no hold
     - as ``func``

The mean arrival is fixed once from the routed layout and committed with the
constraints (``constraints/clock_reference.tcl``, written by ``make
clock-reference``). It holds the mean early and the mean late arrival over the
rising-edge registers of each clock at each corner, without the SRAMs and the
clock gates. An input delay is the budget plus the late arrival for setup and
plus the early arrival for hold, and an output delay is the budget less the
early arrival for setup and less the late arrival for hold. Sign-off, the
hand-off sessions and the chip's timer therefore read the same numbers, and the
hand-off SDC files are the mode SDCs with those numbers written in. While the
flow builds a layout, the same SDC lets sign-off's helper name the register
nearest the mean instead, since no routed layout exists yet. The hand-off
checks that the committed file is that of the layout it hands off, and stops
otherwise.

.. list-table:: Fixed clock reference of route-17, mean over the registers
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``core_clk`` early (ps)
     - ``core_clk`` late (ps)
     - ``ctrl_clk`` early (ps)
     - ``ctrl_clk`` late (ps)
   * - SS aged
     - 221.334
     - 264.078
     - 223.933
     - 264.952
   * - TT
     - 170.536
     - 195.903
     - 173.263
     - 196.876
   * - FF
     - 142.878
     - 163.452
     - 144.807
     - 164.058

``make handoff`` times the SDC of each mode at SS, TT and FF
in plain OpenSTA, against the mode SDC read as sign-off reads it on the same
netlist and SPEF. check_setup must report the same, and the worst setup and
hold slack of the design, of the inputs and of the outputs must agree within
0.5 ps. Each check fails on a copy of the SDC with a reference pin in it and on
a copy with one port's minimum delay 1 ps lower.


Resets
------

Each reset pin is asynchronous and is sampled as data by a two-flop
synchronizer in its own domain. The timing at the pins is specified in
Dravite-VQE interface, section Resets.

- At power-up both pins are held low, with both clocks running, until each has
  been sampled low at two rising edges of its own clock. The two resets may be
  released in either order.
- Where k is the first edge that samples a pin low, a handshake of that domain
  can still complete at edge k+1. Its ready and valid outputs are low just after
  that edge, and no handshake completes from edge k+2 on.
- Where m is the first edge that samples the pin high again, the first cycle
  after the reset lies between edges m+1 and m+2, and a transfer can complete at
  edge m+2.

After a core reset alone the core is stopped with ``win_tready`` and
``cur_tready`` low, and a record not yet taken is dropped. The control
registers keep their values and stay readable. To restart, software positions
the frame-fetch DMA and the reconstruction loop at the start of the same frame
and writes START, whose write must take effect at edge m+2 of the core reset or
later. ENABLE is still set from before the reset. The rate controller must
treat a core reset as the end of the record stream.

A control reset alone clears CTRL and STATUS, so ENABLE is 0 and the core
stops at its next block boundary. FRAME_SIZE and the weight tables keep the
values that software wrote, because only both resets together, as at power-up,
return them to their reset values. When software starts its dropped writes
again after the reset and sets ENABLE, the core resumes at the same place with
that configuration.


Scan
----

Scan has 16 chains and shifts at 100 MHz on both clocks. Chains 0 to 14 hold
the ``core_clk`` flops and chain 15 the ``ctrl_clk`` flops, so no chain mixes the
domains. The reset synchronizers and the SRAMs are not on the chains. The
figures are from the hand-off views of route-17.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Clock
     - Scan flops each
     - Inverting
   * - 0, 3, 7, 11
     - ``core_clk``
     - 963
     - yes
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - ``core_clk``
     - 964
     - no
   * - 15
     - ``ctrl_clk``
     - 368
     - no

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flops give only
QN, so a chain inverts where it has an odd count of inverting stages, as the
table says. Every ``scan_out`` bit is its chain's last flop ANDed with
``scan_en``.

- ``scan_en`` is static in each mode: low in functional mode and high through a
  shift. Sign-off holds it by case analysis in both modes, so a change of
  ``scan_en`` is not timed in the block. It drives the scan enable of every scan
  flop and the test enable of every clock gate, so every gate is open during
  shift.
- The functional SDC holds ``scan_en`` at 0 by case analysis, so the timing
  models have no arc on ``scan_en``, and the ``scan_out`` outputs are constant 0
  in functional mode.
- In the ``shift`` mode every port has a 3 ns budget at the 10 ns period. No
  timing model is written for that mode, and the chip times shift with the
  netlist, the SPEF and ``dravite_vqe_shift_*.sdc``.


Power
-----

The block has one supply, VDD at 0.63 V (SS), 0.70 V (TT) or 0.77 V (FF), and
VSS. Both are pins on M9 only, as full-height straps 1.6 um wide from y = 2.151
to 165.789 um. The chip's grid connects there.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 28 30

   * - Layer
     - Net
     - Straps
     - Centres (um)
     - Extent
   * - M9, vertical
     - VSS
     - 23
     - x = 7.56 + 10.8 k, k = 0 to 22
     - pins, full height
   * - M9, vertical
     - VDD
     - 22
     - x = 10.76 + 10.8 k, k = 0 to 21
     - pins, full height
   * - M8, horizontal
     - VSS
     - every 10.8 um
     - y = 7.56 + 10.8 k
     - obstructions, x = 2.400 to 245.712 or 247.590
   * - M8, horizontal
     - VDD
     - every 10.8 um
     - y = 10.76 + 10.8 k
     - obstructions, x = 2.592 to 245.960 or 247.590

The grid of route-17 is that of route-16, unchanged since route-11. The chip's
M9 straps must land on the block's M9 pins, at the same 10.8 um pitch and offsets
for each net, so that every strap of the block is fed from above. The block's own M8 straps stand as obstructions in the abstract, and the
chip routes no M8 across them.

.. list-table:: Power at TT, the project's idle-power report on route-17
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run of the testbench
     - Standard cells (mW)
     - SRAMs (mW)
     - Whole block (mW)
   * - sustained (``test=workload``)
     - 49.705
     - 9.795
     - 59.500
   * - idle (``test=idle``)
     - 3.567
     - 0.903
     - 4.470

Idle power is 7.2% of sustained for the standard cells and 7.5% for the whole
block (limit 15% for each), and the seven SRAMs draw 0.903 mW in idle (limit
1.0 mW). The SRAMs take 16.5% of the whole block's power in sustained operation
and 20.2% in idle. Each SRAM's clock is gated per access, so an SRAM draws power
in proportion to how often it is accessed:

.. list-table:: SRAM power at TT, idle-power report on route-17
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - Sustained (mW)
     - Idle (mW)
   * - each window bank (S0, S1, E0, E1)
     - 1.650
     - 0.129
   * - block buffer
     - 2.920
     - 0.129
   * - row-above buffer
     - 0.137
     - 0.129
   * - tile buffer
     - 0.138
     - 0.129

In the idle run no SRAM is clocked, and each draws only its leakage of
0.129 mW. The SRAMs have only typical timing and power views, which charge the
same power at every clocked edge whatever the macro's size, so every SRAM figure
here is an estimate, as is every figure that includes one. In release 1.0 (route-12) the
SRAM clocks ran free, and the same report read 21.630 mW sustained and
15.708 mW idle for the SRAMs, of 71.600 and 19.200 mW for the whole block (30.2%
and 81.8%). Sign-off's own power figure for the workload is 80.12 mW
(signoff-19), with its own activity. It puts 30.88 mW of that in the SRAMs,
because it adds the 3 mW of the requirements to each SRAM's own figure.

Static drop is 0.83% on VDD and 0.73% on VSS (signoff-19), against 2%. Sign-off
takes it at 0.70 V with the supply fed at the M9 pins and its own power for every
instance, which puts each SRAM at 3.1 to 6.0 mW, no SRAM below the 3 mW of the
requirements. The block is flat, so its share of the chip's drop budget is this
figure, and the chip's own grid adds to it.


Timing corners and derates
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Corner
     - Libraries
     - Derates
   * - SS aged
     - SS, 0.63 V, 100 C
     - cells early 0.95 and late 1.092 (5% OCV times 4% ageing), nets early
       0.95 and late 1.05, SRAMs early 0.90 and late 1.144
   * - TT
     - TT, 0.70 V, 25 C
     - cells and nets early 0.95 and late 1.05, SRAMs early 0.90 and late 1.10
   * - FF
     - FF, 0.77 V, 0 C
     - as TT

Clock uncertainty is 27 ps for setup and 8 ps for hold at every corner. On
every path between ``core_clk`` and ``ctrl_clk``, in either direction, the
functional and shift constraints add 20 ps to each for the offset between the
clock pins (section Clocks), which gives 47 ps for setup and 28 ps for hold.

The timing models carry these derates in their setup and hold checks at the
inputs, but their clock-to-output arcs are written without them. The chip must
derate the block's instance on cell delays, as it derates its own cells at the
same corner:

.. list-table:: Derates on the block's instance
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``-cell_delay -late``
     - ``-cell_delay -early``
   * - SS aged
     - 1.092 (5% OCV with 4% ageing)
     - 0.95
   * - TT
     - 1.05 (5% OCV)
     - 0.95
   * - FF
     - 1.05 (5% OCV)
     - 0.95

At SS, with the block's instance named ``u_engine``::

  set_timing_derate -cell_delay -late 1.092 [get_cells u_engine]
  set_timing_derate -cell_delay -early 0.95 [get_cells u_engine]

Ageing is derated at SS only, as in the block's own sign-off. The model has no
nets, so no net derate reaches it, and its setup and hold checks must not be
derated again (no ``-cell_check`` derate on the instance). At SS the one cell
derate also takes the wires inside each clock-to-output arc at 1.092, where the
block's own timing takes them at 1.05, so outputs read up to 2.3 ps tighter
than flat timing.

Read back so under a chip-side top at each corner, with the chip's registers at
the fixed clock reference (section Port budgets), the models of route-17 timed
every interface within 2.3 ps tighter and 1.5 ps looser than the flat netlist at
the same corner (read-back of handoff-08):

.. list-table:: Model less flat slack over the interfaces, negative where the model is tighter (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Setup, tightest
     - Setup, loosest
     - Hold, tightest
     - Hold, loosest
   * - SS aged
     - -2.3
     - +0.7
     - 0.0
     - +1.5
   * - TT
     - -0.3
     - +0.3
     - -0.1
     - +1.5
   * - FF
     - -0.3
     - +0.2
     - -0.2
     - +1.2

Without the derate on the instance the outputs read too much slack, by 36 to 49
ps of setup and 16 to 22 ps of hold at SS on route-12 (run record handoff-01),
and by 13.3 to 16.4 ps of setup and 10.4 to 15.1 ps of hold at FF on route-17
(the read-back test of handoff-08). The maximum transition is 120 ps on data
nets and 60 ps on clock nets. The SRAMs' typical views are used at every
corner, hence their wider derate.

.. list-table:: Worst slack in ps, signoff-19
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - SS aged
     - TT
     - FF
   * - setup, ``func``
     - +30.6
     - +170.0
     - +213.9
   * - hold, ``func``
     - +3.74
     - +4.84
     - +0.95
   * - setup, ``shift``
     - +868.8
     - +882.0
     - +889.8
   * - hold, ``shift``
     - +3.74
     - +4.84
     - +0.95


Throughput
----------

The sustained rate depends on the frame width. Every block row starts with two
strips of each frame type, and no search runs while they are filled, so a row
start adds about 50 cycles to the pass table's figure (Dravite-VQE plan, section
Throughput). A narrow frame pays that once for a few blocks.

We measured the rate with both input streams always valid and ``rec_tready``
always high, as the workload run of the testbench does: the spacing of the first
valid cycles of the first and last block records, divided by the number of
blocks less one and rounded up. Each run takes two frames back to back, except
the UHD-wide one. The figures come from ``make function-points`` on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - ``LANES``
     - Frame (blocks)
     - Blocks measured
     - Cycles per block
     - Limit of 640
   * - 18
     - 1 x 60
     - 120
     - 642
     - missed
   * - 18
     - 2 x 30
     - 120
     - 618
     - met
   * - 18
     - 240 x 1
     - 240
     - 593
     - met
   * - 17
     - 1 x 60
     - 120
     - 610
     - met
   * - 24
     - 1 x 60
     - 120
     - 514
     - met

At the built 18 lanes the limit holds for frames two or more blocks wide, and a
frame one block wide misses it by 2 cycles. At 17 and 24 lanes it holds for
every width. The UHD 60p derivative at 21 lanes (section UHD 60p derivative) is
held to 533 cycles per block:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - ``LANES``
     - Frame (blocks)
     - Blocks measured
     - Cycles per block
     - Limit of 533
   * - 21
     - 1 x 60
     - 120
     - 546
     - missed
   * - 21
     - 2 x 30
     - 120
     - 522
     - met
   * - 21
     - 240 x 1
     - 240
     - 497
     - met

So the derivative, like the 50p block, meets its limit from frames two blocks
wide. The run's target checks that the narrowest width meets the limit
and that the width below it misses, so a change of the rate shows as a failure.


ECO readiness
-------------

From release 1.2 the block is a base for metal-only revisions (Dravite-VQE
plan, section ECO readiness). For the chip team that means three things.

- The netlists hold clusters of 18 LVT spare cells, named ``spare_*``, spread
  over the block (137 clusters and 2,466 cells in the layout checks on
  route-17). Their inputs are tied and their outputs open, they are on no scan
  chain and on no clock, and their leakage of 0.0026 mW at TT is in the block's
  power figures (idle-power report on route-17). A chip-level lint may list
  their open outputs, and a chip-level equivalence check drops them as dead
  logic.
- Bits 15:8 of ID are METAL_REVISION. The field reads 0 in every all-layer
  release, so ID reads 0x565100nn as before, and a metal revision of the
  block sets it to its own number (Dravite-VQE interface, section Registers).
  Note that ID does not tell release 1.1 from release 1.2.
- A metal revision redraws only M1 to M7 and V1 to V6 of the block. The layers
  below M1, the outline, the signal pins, the M8 and M9 grid and the M9 supply
  pins stay as they are, so the abstract and the chip's floorplan and grid need
  no change, and the chip's masks below M1 are untouched. The chip takes the
  revision's GDS, netlists, parasitics, constraints and timing models, which
  are written again for it.

Releases and revisions
~~~~~~~~~~~~~~~~~~~~~~

==========  ==========  =================  =======================  ===========================================
Release     ID          Layout             DEF sha256               FR-1
==========  ==========  =================  =======================  ===========================================
1.0         0x56510012  route-12           not in the records       not run; the start condition was the same
1.1         0x56510012  route-14           ``b76910fe...3462be``    not run; the start condition was the same
1.2, 1.2.1  0x56510012  route-16           ``195f3149...5b1e2df``   present (run record function-points)
1.3 (60p)   0x56510015  60p-route-02       ``8f4df52c...9d0328``    present (run record 60p-function-01)
1.4         0x56510112  mr1-layout-02      ``c9ace226...25cff158``  repaired (metal revision 1 of route-16)
1.5 (60p)   0x56510115  mr1-60p-layout-03  ``3769b50c...b34a6d29``  repaired (metal revision 1 of 60p-route-02)
1.6         0x56510012  route-17           ``60c8a03b...e0830a``    repaired in the sources (all layers)
1.6 (60p)   0x56510015  60p-route-03       ``c4decd2e...2e3bd9``    repaired in the sources (all layers)
==========  ==========  =================  =======================  ===========================================

Release 1.4 is metal revision 1 of the 50p block. It repairs FR-1 (section Known
limits of release 1.3) in the metal layers of route-16, and ID reads 0x56510112.
A chip that holds release 1.2 or 1.2.1 takes it as follows.

- Wafers whose layers below M1 were made for route-16 can take it. The
  revision's GDS equals route-16's shape for shape on every layer below M1, and
  it differs on M2 to M7 and V1 to V6 only. M1, V7, M8, V8 and M9 (the supply
  grid and the M9 supply pins) are unchanged (run record mr1-layout-01).
- New masks are needed for M2 to M7 and V1 to V6 of the block's area. The
  chip's own shapes outside the block do not change.
- The abstract (LEF) is identical to route-16's, so the chip's floorplan, grid,
  pin access and routing blockages stay.
- The netlists, parasitics, timing models, resolved SDCs, clock arrivals and
  reports are written again for the revision and replace route-16's. The scan
  chain order is route-16's.
- The chip's checks run again on the block's new views: flat timing with the
  new netlist and SPEF, equivalence with the netlist, and DRC and LVS on the
  merged GDS.
- Software reads METAL_REVISION = 1 and may rely on ENABLE stopping the core as
  Dravite-VQE interface, section Enable says, without the extra block of
  release 1.2.

The revision adds one flop, ``spare_0_10_dff0``, to the ``ctrl_clk`` tree. It is
not on a scan chain, so the logic that registers a clear of ENABLE is not
covered by scan test.

Release 1.5 is metal revision 1 of the UHD 60p derivative, the same repair in the
metal layers of 60p-route-02, and ID reads 0x56510115. A chip that holds
release 1.3 in its engine slots takes it in the same way as above, with
60p-route-02 in place of route-16: its layers below M1 equal 60p-route-02's
shape for shape, it differs on M2 to M7 and V1 to V6 only (run record
mr1-60p-layout-01), its abstract is identical to 60p-route-02's and so to the
50p block's, and its other views replace release 1.3's. Its added flop is
``spare_0_7_dff0``, on the commit flop's leaf of the ``ctrl_clk`` tree, also
outside the scan chains. A chip that builds both encoders takes release 1.4 in
the 50p engines and release 1.5 in the 60p engines; both read METAL_REVISION
= 1, and the lane count in ID tells them apart.

Release 1.6 lays out both builds again in all layers: route-17 for the 50p block
and 60p-route-03 for the derivative. Besides the repair of FR-1, a control reset
alone now keeps FRAME_SIZE and the weight tables (Dravite-VQE interface, section
Control reset alone), and every path between the clocks is timed for the pin
offset of section Clocks. A chip that holds any earlier release takes it as
follows.

- Every layer of the block changes, so the block needs a full mask set.
- The abstract (LEF) is identical to route-16's and so to every earlier
  release's since 1.1, so the chip's floorplan, grid, pin access and routing
  blockages stay (``scripts/lef_compare.py``, 0 differences for both builds).
- Every other view is new, and the chip's checks run again on them. The scan
  chain order is new, and chain 15 no longer inverts.
- The chip's clock tree balances both clock pins of each engine to each other,
  within the offset of section Clocks.
- ID reads as on releases 1.2 and 1.3 (section Known limits).


UHD 60p derivative
------------------

The derivative is the same block at 21 SAD lanes for UHD at 59.94 and 60 frames
per second (Dravite-VQE plan, section UHD 60p derivative). It takes the 50p
block's slot unchanged: the die, the 610 signal pins with their layers and
places, the M8 and M9 grid with its M9 supply pins, the clock and reset pins and
the scan ports are those of sections Pins and Power, and its abstract is
identical to the 50p block's (the SHA256SUMS of 60p-handoff-02 and handoff-08
give the same sum for ``dravite_vqe.lef``). ``make handoff VARIANT=60p`` writes
its views into ``build/60p/handoff/`` with the file names and contents of section
Views.

The views keep the cell name ``dravite_vqe``, because the testbench and sign-off
take the design by that name. A chip holds one build or the other in its four
engine slots, and the chip team tells the two sets apart by their SHA256SUMS,
whose header gives the sums of the layout's DEF and GDS, and at run time by ID,
which reads 0x56510015 on the derivative and 0x56510012 on the 50p block. A
library that must hold both builds needs one of them renamed, and this release
renames none.

These figures differ from the 50p block's. The derivative's come from its
layout 60p-route-03, its sign-off run 60p-signoff-05 and its hand-off
60p-handoff-02, the 50p block's from route-17, signoff-19 and handoff-08:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 50p block
     - 60p derivative
   * - lanes, cycles per block (sustained), record latency
     - 18, 594, 14
     - 21, 498, 14
   * - standard cells placed, of them spare cells
     - 84,167, 2,466
     - 95,370, 2,466
   * - setup at SS aged, hold at FF (sign-off)
     - +30.6 ps, +0.95 ps
     - +38.4 ps, +2.87 ps
   * - mean late clock arrival at SS aged, ``core_clk`` / ``ctrl_clk``
     - 264.0 / 264.9 ps
     - 251.4 / 264.4 ps
   * - clock skew and insertion at SS aged (clock report)
     - 62.5 ps, 281.6 ps
     - 52.3 ps, 272.3 ps
   * - power on the workload at TT (sign-off)
     - 80.12 mW
     - 88.09 mW
   * - idle against sustained, standard cells / whole block (TT)
     - 7.2% / 7.5%
     - 6.5% / 6.9%
   * - static drop, VDD / VSS (sign-off)
     - 0.83% / 0.73%
     - 0.80% / 0.74%
   * - hold buffers
     - 2,533
     - 3,197
   * - ID
     - 0x56510012
     - 0x56510015

Everything else in these notes holds for the derivative as written, with
figures from its own runs where they are measured again. The port budgets count
from its own clock reference (``constraints/clock_reference_60p.tcl``), and its
scan chains hold other registers in another order, given in its own
``dravite_vqe_scan_chains.txt``. Chains 0 to 14 hold 1,094 scan flops each and
chain 15 holds 368, and no chain inverts. Its clock tree differs in two places
(clock report and hand-off netlist of 60p-route-03):

- The feeds to the gates of the row-above buffer and of banks S0 and S1 are
  longer than 100 um, so each has a repeater.
- The tile buffer's clock pin is the earliest sink, at 220.0 ps at SS with
  ageing, and bank S0's pin is the latest sink of the block, at 272.3 ps.

Known limits
------------

- The SRAMs have typical views only. Power, drop and every path through an SRAM
  are estimates at every corner.
- At 18 lanes a frame one block wide runs at 642 cycles per block, above the
  limit of 640 (section Throughput).
- The UHD 60p derivative runs a frame one block wide at 546 cycles per block,
  above its limit of 533 (section Throughput), and its views carry the same cell
  name as the 50p block's (section UHD 60p derivative).
- In releases 1.0 to 1.3, ENABLE cleared by a write or a control reset that
  takes effect at the edge ending a block's start cycle does not stop that
  block. It runs both searches and both input streams keep handshaking until its
  last search cycle, which Dravite-VQE interface, section Enable does not allow.
  Software that clears ENABLE on those releases must therefore expect one more
  block, and the streams to run until it has passed its last search cycle.
  Releases 1.4 and 1.5 (metal revision 1 of the two builds) and release 1.6
  repair this.
- METAL_REVISION reads 0 on every all-layer release, so software cannot tell
  release 1.6, which carries the ENABLE repair and keeps the frame
  configuration over a control reset, from releases 1.2 and 1.3 by ID.
- Hold at FF has 0.95 ps to spare inside the block (signoff-19), on the path
  from ``scan_in[8]`` into the shift input of
  ``g_lane[17].u_lane.window_pixels[18]``, the first register of chain 8.
  Sign-off times it in the functional mode, because the checks at the shift
  inputs stay active with ``scan_en`` low. The next three ends are also scan
  inputs into the first register of their chains, at 2.5 to 5.4 ps. The
  tightest functional input is ``cur_tdata[11]`` into the current-block input
  register, at 6.0 ps. Flat timing at the chip can read hold a few ps worse
  than the block alone, so the chip should time the block flat at FF with the
  netlist and SPEF.
- The timing models and the clock reference are written from the router's
  own extraction. Sign-off extracts again with its own tool, and the two differ
  by a few ps on the worst paths. On the router's extraction the hand-off's SDC
  check read 25.1 ps of setup slack at SS on route-17 (handoff-08), where
  sign-off read 30.6 ps (signoff-19).
- The timing models' delay arcs carry no derate, and the chip must derate the
  block's instance (section Timing corners and derates).
- The netlist of route-14 held 13,142 gates with two inputs on one net, made so
  by synthesis for area (an AO32x1 wired as an AO22, for example). They were
  not counted again on route-16 or route-17. The models, sign-off and flat
  timing take such inputs as switching one at a time. Taken as switching
  together, such a gate falls faster (10 ps on the ``rec_tready`` hold path at
  SS), and route-14 still met hold with at least 8.6 ps at FF on every endpoint
  that this changes (run record handoff-03). A chip timer that models inputs
  switching together should time the block flat.
- Output port delays count from the mean early arrival for setup and the mean
  late arrival for hold, with no credit for clock path shared with the launching
  register. Up to release 1.2 sign-off took that credit against a reference pin.
  Without it output slack read about 40 ps lower at SS on route-16
  (handoff-07), and this was not measured again on route-17.
- The abstract carries no antenna figures for the pins. The chip's router
  cannot see the block's share of an antenna on a net that crosses the edge.
- No timing model is written for the shift mode.
- 2,533 hold buffers remain in the layout, 1,170 of them on port paths and 358
  on SRAM inputs (hold-class report on route-17).
