Dravite-VQE plan
================

Dravite-VQE scores every encoded 16x16 block of a picture against its source
block. For each block we run two full searches over a +/-8 window, one in the
previous source frame with the current source block and one in the previous
encoded frame with the current encoded block. The minimum SADs and their
vectors, a structural error of the block and two weights give a weighted block
error. That error leaves at once as a 64-bit record for the rate controller,
and it is pooled into 64x64-pixel tiles and a frame score for the operator's
monitor.

The design is one flat level, ``dravite_vqe``, with the core on ``core_clk``
(1.1 GHz, 909.1 ps) and the register bank on ``ctrl_clk`` (550 MHz, 1818.2 ps).
Every ``ctrl_clk`` rising edge is a ``core_clk`` rising edge, so the two domains
are timed together and no synchronizer sits between them. It holds seven
single-port SRAMs. The ports, streams, records and registers are specified in
Dravite-VQE interface. The customer's targets are in Dravite-VQE requirements,
section Targets, and the review findings with the runs that cover them are in
Dravite-VQE design review.

The size parameter ``LANES`` (18 in the RTL, legal 17 to 24) sets the number of SAD
lanes. Everything below holds for every legal value unless a value is named.


Algorithm
---------

All arithmetic is on unsigned integers unless a quantity is called signed, and
every division is a floor. The reference model computes exactly these integers,
and the records must match it bit for bit.

Frames and blocks
~~~~~~~~~~~~~~~~~

A frame is W x H blocks of 16x16 pixels, with W and H from 1 to 256 (UHD is 240
by 135). Block (c, r) is in block column c and block row r. Pixels are 8-bit
unsigned. The frame-fetch DMA pads the picture edges, so every block gets a full
window and all 289 offsets are searched. The engine never looks at picture
borders.

Search
~~~~~~

The source search compares the current source block s[y][x] with the previous
source frame. The encoded search compares the current encoded block e[y][x]
with the previous encoded frame. Both use the same rules.

- The window w[i][j] (i, j = 0..31) covers rows 16r-8 to 16r+23 and columns
  16c-8 to 16c+23 of the padded previous frame. Columns j < 16 come from strip
  c and columns j >= 16 from strip c+1.
- Offset index o runs from 0 to 288, with oy = o div 17 and ox = o mod 17. The
  vector of offset o is (ox-8, oy-8).
- SAD(o) is the sum over y, x = 0..15 of abs(cur[y][x] - w[y+oy][x+ox]). It is
  16 bits wide, at most 65,280, and never overflows.
- The best match is the offset with the smallest key SAD(o)*512 + o, compared
  as one 25-bit unsigned number. That is the smallest SAD, and among equal SADs
  the smallest o, which means the smallest dy and then the smallest dx.

The source search gives the minimum Ss and the vector (sx, sy). The encoded
search gives Se and (ex, ey). Vectors run from -8 to 8 and are carried as
offsets +8 (0 to 16, five bits). Note that Se enters no result: the encoded
search contributes only its vector.

Structural error
~~~~~~~~~~~~~~~~

The structural error compares the current source block s with the current
encoded block e. Sub-block k (k = 0..3) is the 8x8 quarter with
k = 2*(y >= 8) + (x >= 8).

- D_k is the sum of (s - e) over the sub-block, signed.
- Q_k is the sum of (s - e) squared.
- P_k is the sum of s squared.
- A_k = Q_k - floor(D_k * D_k / 64), which is never negative.
- A = A_0 + A_1 + A_2 + A_3 and P = P_0 + P_1 + P_2 + P_3.
- N = floor(65536 * A / (A + P + 1024)), from a serial restoring divider.

Weights and the weighted error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The masking index is m = min(15, ((abs(sx) + abs(sy)) >> 1) + (Ss >> 12)).

The coherence index compares the encoded vector with the source vector and with
the encoded vectors of the left and upper neighbours.

- d_self = abs(ex - sx) + abs(ey - sy).
- The left neighbour is block (c-1, r) and is present when c > 0. The upper
  neighbour is block (c, r-1) and is present when r > 0. Both belong to the same
  frame. A neighbour outside the frame is absent, whatever a buffer holds.
- For a present neighbour n, d_n = abs(ex - ex_n) + abs(ey - ey_n). d_nb is the
  minimum over the present neighbours, or 0 when none is present.
- h = min(15, (d_self + d_nb) >> 1).

Two tables of sixteen 8-bit weights in units of 1/64, Wm for masking and Wc for
coherence, come from the registers. The weighted block error is then:

- X = N * Wm[m] (24 bits).
- E = min(65535, (X * Wc[h]) >> 12).

We form E in an order that keeps the record latency short (DR-3). N, m and X are
ready before the encoded search ends. During the encoded search one multiplier
forms the sixteen candidates E_k = min(65535, (X * Wc[k]) >> 12), k = 0..15.
After the last pass only the minimum, the index h and a 16-to-1 select remain.

Pooling
~~~~~~~

Tile (u, t) holds the blocks with c from 4u to 4u+3 and r from 4t to 4t+3, fewer
at the right and bottom edges (UHD's bottom tiles are 64x48 pixels). The tile
error is the sum of E over its blocks.

- A tile is complete at its block with (r mod 4 = 3 or r = H-1) and
  (c mod 4 = 3 or c = W-1).
- The tile buffer entry u holds the running sum and block count of tile column u
  in the current tile row. The first block of a tile (c mod 4 = 0 and
  r mod 4 = 0) writes the entry, and later blocks add to it, so no entry is
  read before it is written in the same frame. The block that completes the
  tile sends the sum in the tile record and does not write it back.
- The frame score is the sum of E over the frame.

Widths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Range
     - Width
   * - SAD(o), Ss, Se
     - 0 to 65,280
     - 16 bits
   * - search key
     - SAD(o)*512 + o
     - 25 bits
   * - D_k
     - -16,320 to 16,320
     - 15 bits, signed
   * - Q_k, P_k, A_k
     - 0 to 4,161,600
     - 22 bits
   * - A, P
     - below 2^24
     - 24 bits
   * - N
     - 0 to 65,535
     - 16 bits
   * - m, h
     - 0 to 15
     - 4 bits
   * - Wm[k], Wc[k]
     - 0 to 255, unit 1/64
     - 8 bits
   * - X
     - below 2^24
     - 24 bits
   * - X * Wc[h]
     - below 2^32
     - 32 bits
   * - E
     - 0 to 65,535
     - 16 bits
   * - tile error
     - at most 16 x 65,535
     - 20 bits, sent as 32
   * - frame score
     - at most 65,536 x 65,535
     - 32 bits, never overflows


Memories
--------

Seven SRAMs, each behind its own wrapper, hold the windows, the current blocks,
the row above and the tile sums. Every macro reads in one cycle (data after the
rising edge that samples ``ce_in`` high), writes full words, and makes one
access per cycle. The macros ship a typical timing view only, so they carry a
10% derate at every corner and every figure that rests on them is an estimate.
Each macro has its own clock gate in its wrapper and sees a clock edge only when
it is accessed (section SRAM clock gates).

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - Role
     - Macro
     - Words x bits
     - Contents
   * - window banks S0, S1, E0, E1
     - ``fakeram_256x128``
     - 256 x 128
     - One word is one row of one strip (16 pixels). A strip is 32 words, so a
       bank holds eight strips and a frame type has sixteen strip slots.
   * - block buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - One word is a source row and the same encoded row, as in a current-block
       beat. Four slots of 16 rows.
   * - row-above buffer
     - ``fakeram_256x64``
     - 256 x 64
     - Entry c holds the encoded vector of the latest block in column c.
   * - tile buffer
     - ``fakeram7_128x64``
     - 128 x 64
     - Entry u holds the running sum and count of tile column u (entries 0 to
       63 are used).

Window banks
~~~~~~~~~~~~

The window buffer keeps each previous frame as vertical strips of 16 columns by
32 rows, cut at columns 16k-8. The window of block column c is then exactly
strips c and c+1, and the next block reuses strip c+1 and needs one new strip of
each frame type.

Strips are numbered by a sequence count s that starts at 0 at START and runs on
across frames, counting each type's strips in stream order. Source strip s and
encoded strip s carry the same number.

- Strip s goes to bank (s mod 2) of its type (S0 or S1, E0 or E1), slot
  (s div 2) mod 8, word slot*32 + row.
- Block (c, r) of a frame whose first strip has the number b0 uses strips
  s = b0 + r*(W+1) + c (left) and s+1 (right). The two lie in different banks,
  and the aligner puts the left strip first.

Block buffer
~~~~~~~~~~~~

Block n, counted from START, uses slot n mod 4, with word slot*16 + row. Bits
127:0 of a word are the source row and bits 255:128 the encoded row. A block's
slot is free from the cycle after its last search cycle.

Row-above and tile buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

For block (c, r) the weighting unit reads entry c of the row-above buffer (only
when r > 0) and then writes the block's own encoded vector there. The left
neighbour's vector is held in a register. The pooling unit reads tile entry
c >> 2 for every block but the first of its tile, and writes the new sum back
for every block but the one that completes the tile, whose sum goes into the
tile record instead. Neither buffer is read before it is written in the same
frame, so their power-up contents never reach a result.


SRAM clock gates
~~~~~~~~~~~~~~~~

The macros' timing views charge clock-pin power at every rising edge, with
``ce_in`` high or not, so a macro on a free-running clock draws nearly its full
power while it does nothing. Each SRAM wrapper therefore holds a
``vqe_clock_gate`` (the ASAP7 integrated clock gate) between ``core_clk`` and the
macro's clock pin.

- The gate's enable is the macro's own ``ce_in`` for that edge, so the macro is
  clocked exactly at its accesses. The window banks and the block buffer use
  their chip enables as they are. The row-above and tile buffers used to share
  the clock of their unit, so their chip enable is ANDed with that unit's gate
  enable, and they are accessed at exactly the edges at which they were before.
- The gate's test enable is ``scan_en``, as for every other gate. In shift the
  macro is therefore clocked at every shift edge with whatever ``ce_in`` and
  ``we_in`` the shifting flops give, as it was with a free-running clock. The
  macros are not on the chains and hold nothing that a result needs after a
  restart (below), so those writes do no harm, and one rule for every gate's
  test enable keeps the floorplan and scan check and the capture cycle simple.
  In capture ``scan_en`` is low and the gate follows ``ce_in``.
- The gate's enable is not forced open in reset. The macros have no reset and
  need no edges then. The access controls come from reset registers, so a
  macro may be accessed at the first reset edge (with unknown controls at
  power-up) but never from the second until START. After a core reset
  and START, every word that is read was first written after START (sections
  Window banks, Block buffer and Row-above and tile buffers), so what the macro
  held before the reset, or wrote during shift, never reaches a result.
- A macro's read data is used only in the cycle after an enabled read, as
  before. The window and block read registers are clocked only in that cycle,
  and the weighting and pooling units take the row-above entry and the tile
  entry in that cycle. Note that the pooling unit also loads its tile-entry
  register for the first block of a tile, which reads nothing, and then
  discards it (the tile's sum starts from zero). With the gate closed the
  macro's output holds the last word instead of becoming undefined, so nothing
  relies on it being undefined, and a testbench assertion checks every use
  (section Verification).
- The integrated gate latches its enable while the clock is low, so the first
  edge after a long idle is a whole pulse, and a read right after a write gets
  two whole edges. The word that a write puts on the output (the old word) is
  used only in the discarded load above.

The gate sits beside the macro's clock pin and hangs from the ungated
``core_clk`` tree above the register leaves (section Clocking). Unlike the unit
gates, its enable is not registered one cycle early: it is the macro's
``ce_in`` itself, a few gates after the scheduler's registers. Its path is timed
as a clock-gating check at the slow corner with ageing, and it ends a gate
delay and the gate's setup earlier than the macro's own ``ce_in`` check, which
had about 390 ps of slack in release 1.0.


Search schedule
---------------

Passes
~~~~~~

A search is split into P = ceil(289 / LANES) passes. In pass p, lane i scores
the offset o = p*LANES + i, and a lane whose o is above 288 is idle in that
pass.

- yfirst(p) = floor(p*LANES / 17) and ylast(p) = floor(min(p*LANES + LANES - 1,
  288) / 17).
- The pass lasts len(p) = 16 + ylast(p) - yfirst(p) cycles.
- In pass cycle t (0 to len(p)-1) window row yfirst(p) + t is read from both
  banks of the search's frame type, and for t < 16 block row t is read from the
  block buffer.
- Lane i has the tap j = oy - yfirst(p), which is 0, 1 or 2. It accumulates in
  pass cycles t = j to j+15, on block row t-j (the block row delayed by j
  cycles) and window columns ox to ox+15.

With 17 lanes every pass is 16 cycles, lane i has ox = i and j = 0, and pass p
scores vertical offset p. We specialise that mapping in the RTL without a column
select, and use the general per-pass column and tap select for the other values.

.. list-table:: Passes and cycles (bubbles at their maximum of 16 per block)
   :header-rows: 1
   :widths: 12 12 36 20 20

   * - LANES
     - P
     - Pass lengths
     - Cycles per search
     - Cycles per block
   * - 17
     - 17
     - 17 x 16
     - 272
     - 560
   * - 18
     - 17
     - 16 x 17, 1 x 16
     - 288
     - 592
   * - 19
     - 16
     - 14 x 17, 1 x 18, 1 x 16
     - 272
     - 560
   * - 20
     - 15
     - 12 x 17, 2 x 18, 1 x 16
     - 256
     - 528
   * - 21
     - 14
     - 10 x 17, 3 x 18, 1 x 16
     - 240
     - 496
   * - 22
     - 14
     - 10 x 17, 3 x 18, 1 x 16
     - 240
     - 496
   * - 23
     - 13
     - 8 x 17, 4 x 18, 1 x 16
     - 224
     - 464
   * - 24
     - 13
     - 8 x 17, 4 x 18, 1 x 16
     - 224
     - 464

Above 17 the last pass scores only offsets of vertical offset 16 (offset 288
alone at 18 and 24 lanes, offsets 273 to 288 at 21), so it is 16 cycles long.

Block order
~~~~~~~~~~~

A block runs its source search (P passes) and then its encoded search (P
passes). A search cycle is a cycle in which the window banks are read for a
search. The last search cycle L of a block is the cycle of the last window-row
read of its encoded search, that is the cycle in which that read's address and
``ce_in`` are presented. The record latency is counted from L.

The source search of block b starts in a cycle in which all of these hold:

- the core is started, ENABLE is set, the control reset is not asserted, and
  no write that clears ENABLE takes effect at the edge that ends this cycle or
  the next (section Metal revision 1);
- all 16 rows of b are in the block buffer;
- source strips c and c+1 of b's row are fully written;
- the record queue has a free credit for each of b's records (one, or two when
  b completes a tile);
- the previous block's encoded search has issued its last read.

The encoded search follows the source search directly, once b's encoded strips
c and c+1 are fully written. The first source-search cycle of a frame's first
block is the frame's latch point (Dravite-VQE interface, section Frame
control).

Block-buffer write bubbles
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block buffer is read in pass cycles t < 16, so a current-block beat is
written in a bubble. Before each pass, including the first pass of each search,
one bubble cycle is inserted if a beat is held in the current-block input
register, and none otherwise. The bubble reads no bank. When no search runs, a
held beat is written in the next cycle. A block has 16 beats, so there are at
most 16 bubbles per block, and the buffer never reads and writes in one cycle.

Window fill and bank arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill stream alternates source and encoded strips, source first (Dravite-VQE
interface, section Window fill). A fill beat of one frame type is written only
in a cycle in which that type's banks are not read, which during a block is the
other type's search or a bubble. Search reads therefore never wait for the
fill, and a read and a write never meet on one bank.

A source strip s can be written only when no block that still needs source
strip s-16 (which shares its slot) is waiting for or running its source search.
The same rule holds for encoded strips and the encoded search. Sixteen slots per
type let the fill run well ahead when the current-block stream lags.

In steady state each block brings one new strip of each type:

- during block c's source search, encoded strip c+1 of the row is written,
  which the block's own encoded search needs next;
- during block c's encoded search, source strip c+2 is written, which block
  c+1 needs for its source search.

A block row starts with two strips of each type. After the last encoded search
of the previous row, encoded strip 0 waits for the encoded banks and is written
from L+1, and source strip 1 follows it in the stream. The first block of the
row starts once source strip 1 is written, so a row start waits for the 64 fill
beats of those two strips. No search runs in that gap, so the current-block
beats that arrive in it are written without bubbles, and the row's first block
then searches without any. A row start therefore costs 64 - 16 = 48 cycles in
the reference model's schedule, which leaves out the input registers' latency,
and about 50 cycles in the RTL.

Record queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The record queue has four entries. A block reserves one credit for each of its
records before its searches start, and a credit returns when its record leaves
``rec_``. Records still in the pipeline are counted, so no record is ever
dropped however ``rec_tready`` behaves (DR-1). With the queue empty and
``rec_tready`` high, the record register drives ``rec_`` directly. A block's
tile record follows its block record, with no other record between them.


Pipeline and latency
--------------------

A window row read in cycle t passes these registers. The last row of a block's
encoded search (t = L) gives its block record on ``rec_`` in cycle L+13 at 17
lanes and in cycle L+14 at 18 to 24 lanes, where the lanes' column and tap
select takes one stage more.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - 17 lanes
     - 18 to 24 lanes
     - Register or event
   * - L
     - L
     - last window-row read of the encoded search (address and ``ce_in``)
   * - L+1
     - L+1
     - SRAM read data
   * - L+2
     - L+2
     - read register beside each bank
   * - L+3
     - L+3
     - aligner output, left strip first
   * - L+4
     - L+4
     - copy of the window row per lane group
   * -
     - L+5
     - column and tap select of the pass in each lane
   * - L+5
     - L+6
     - sixteen absolute differences per lane
   * - L+6
     - L+7
     - 16-input adder tree
   * - L+7
     - L+8
     - accumulator, final SAD of each lane
   * - L+8
     - L+9
     - minimum over the lanes, first stage
   * - L+9
     - L+10
     - minimum, second stage, merged with the running minimum: Se, (ex, ey)
   * - L+10
     - L+11
     - distances of (ex, ey) to the source vector and to the neighbours
   * - L+11
     - L+12
     - coherence index h
   * - L+12
     - L+13
     - block record register, with the 16-to-1 select of E_h among the
       candidates
   * - L+13
     - L+14
     - record output register, block record valid on ``rec_``

The specification's limit is 16 cycles from L to the first cycle in which the
block record is valid on ``rec_``, so three cycles are left in reserve at 17
lanes and two at 18 to 24 lanes. The figure holds when ``rec_tready`` is high
and no earlier record is still waiting in the queue. The testbench prints the
worst value of the sustained run as ``FIGURE record_latency_cycles`` (13 at 17
lanes and 14 at each of 18 to 24 lanes on the RTL) and finds L from the ports
through the slot-release rule of ``cur_tready`` (Dravite-VQE interface, section
Flow control).

The scoring units (structural error, weighting, pooling) work inside one clock
enable window per block. It opens in the cycle before the block's first source
search cycle and closes 48 cycles after its L, or later when the next block has
started. Every piece of scoring work for a block finishes inside it: the sums
and the division (taken from the first eight source passes, two columns per
pass), the products, the row-above write, the block record, the tile
read-modify-write, the tile record and the frame-done pulse.

Each block carries its own flags (first and last of the frame, first of its
tile, tile complete, neighbours present) and its own products through the
pipeline, and every unit uses the frame size and tables of the shadow copy
taken at the frame's latch point. A register write or the next frame's early
beats therefore never change a block that has started.


Throughput
----------

With 17 lanes both searches take 2 x 272 = 544 cycles of lane work, and the 16
write bubbles bring a block to 560 cycles while searches run back to back. A
block row start adds about 50 cycles, so a frame W blocks wide averages about
560 + 50/W cycles per block, or 560.2 over a UHD row. The specification's limit
is 640 cycles per block and UHD 50p leaves 679. For other lane counts the
figure is the last column of the pass table plus about 50/W.

The testbench prints ``FIGURE cycles_per_block`` from the sustained run as the
mean spacing of the block records' first valid cycles, with both input streams
always valid and ``rec_tready`` always high. With a constant latency that is
also the mean spacing of the last search cycles.


Timing
------

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and a further 4% late
derate on every cell for ageing (1.09 late in all). Hold is also checked at FF.
Setup uncertainty is 27 ps and hold uncertainty 8 ps. Paths between the two
clocks take 20 ps more of each, because the chip may deliver either clock pin up
to 20 ps ahead of the other.

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - core clock period
     - 909.1
   * - setup uncertainty
     - -27
   * - clock-to-output, aged
     - about -95
   * - setup, aged
     - about -20
   * - OCV on the unshared clock path
     - about -30
   * - skew between related registers
     - up to -40
   * - left for logic and wire, aged
     - 697
   * - the same before the 1.09 derate
     - 639
   * - stage size we design to
     - 600

We size every register-to-register stage to about 600 ps of SS logic and wire.
The 39 ps kept back cover a pair of registers at the full 80 ps skew limit,
which leaves 657 ps aged, or 603 ps before the derate (DR-9).

- SRAM read data (218 ps typical, about 250 ps with the 10% model derate and
  OCV, an estimate) is registered right beside each macro and goes nowhere else
  in that cycle.
- The window row leaves the aligner from a register, and each lane group gets
  its own registered copy before the absolute differences. Synthesis must keep
  these equal registers apart, because merged copies would form one heavily
  loaded net that fans out to 272 difference inputs.
- A lane has at least three stages (differences, tree, accumulate), and the
  minimum over the lanes has two.
- Each unit clock gate's enable is registered one cycle early by a flop placed
  beside the gate. The SRAM gates take the macro's ``ce_in`` (section SRAM
  clock gates).
- Maximum transition at SS with ageing is 120 ps on data nets and 60 ps on clock
  nets.

The reset pins are asynchronous inputs, and their only load is the first flop
of their own synchronizer. The path from each reset pin to that flop is the one
timing exception of the reset scheme (a false path), because the two-flop
synchronizer resolves the pin and everything after it is timed as an ordinary
synchronous path.

Long paths are fixed in the RTL before the floorplan is frozen.


Clocking
--------

The ``core_clk`` pin sits at the middle of the south edge. Its trunk runs north
on M7 and east and west on M6 to the clock gates. Gating has one level: every
unit gate hangs from the trunk and is placed beside the unit it clocks, every
SRAM gate is fed from the ungated tree and placed at its macro's clock pin, no
gate sits below another, and synthesis infers no further gates, so register
enables stay in logic (DR-7). At least 90% of the routed length from the root to
every clock gate, the SRAM gates included, is on M6 and M7. The leaf trees below
the gates stay shallow.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 34 33 33

   * - Gate
     - Clocks
     - Open while
   * - one per SAD lane (``LANES`` gates)
     - the lane
     - a search runs
   * - aligner
     - the aligner and its registers
     - a search runs
   * - structural error, weighting, pooling
     - each unit (its SRAM has a gate of its own)
     - the scoring window is open
   * - register bank (on ``ctrl_clk``)
     - the configuration registers
     - a register write is in progress
   * - one each for ``win_`` and ``cur_``
     - the stream input register
     - a beat can be taken (the stream's ready)
   * - window source read, window encoded read
     - the read registers of that frame type's banks
     - the cycle after a read of that frame type
   * - block buffer read
     - the block buffer's read register
     - the cycle after a block-buffer read
   * - one per SRAM (seven gates)
     - the macro alone
     - the macro is accessed at that edge (``ce_in``)

Every gate is the ASAP7 integrated clock gate behind the ``vqe_clock_gate``
wrapper. Its enable is forced open while its domain's synchronized reset is
asserted, so every gated register sees its reset edges (DR-4), and its test
enable is ``scan_en``. The SRAM gates are the exception to the reset rule,
because the macros have no reset. The scheduler, the record queue, the buffers'
address logic and the reset synchronizers are not gated.

.. list-table:: Clock tree budget at SS with ageing
   :header-rows: 1
   :widths: 60 40

   * - Part
     - ps
   * - trunk, root to gate
     - 130
   * - clock gate
     - 50
   * - leaf tree, gate to sink
     - 120
   * - insertion delay, planned
     - 300
   * - insertion delay, the specification's limit
     - 350
   * - skew, the specification's limit
     - 80

Clock buffers and clock gates may be SLVT to meet these budgets (DR-8). Each
SRAM gate is fed from the ungated ``core_clk`` tree two buffer levels above the
ungated register leaf nearest its macro, never through another gate, and its
output drives the macro's clock pin alone. The gate then takes the place of a
leaf buffer, so the clock pin is reached about one stage ahead of the
registers (218 to 245 ps at SS with ageing in release 1.0, which is the target). An earlier pin would
need more hold buffers on the macro's inputs, and a later one would take setup
from its read data.

``ctrl_clk`` has its own small tree with its one gate, balanced
to ``core_clk`` because the two domains exchange data every cycle, and its sinks
are held to the same 80 ps skew against the ``core_clk`` sinks. The sign-off
skew and insertion figures count registers only, so the project's own clock
report measures skew and insertion over every sink of both clocks, SRAM clock
pins included, and the trunk's layer share (DR-11). It runs after the clock
tree and after routing. The spare flops have their clock pins tied low and are
sinks of neither clock (section ECO readiness).


Resets
------

Each reset pin is passed as data through a two-flop synchronizer in its own
domain (``vqe_reset_sync``, plain flops without an asynchronous reset). Both the
assertion and the release of the reset are therefore clocked (second review,
case 1). The synchronizer output ``rst`` is the only reset that the logic sees,
and it acts in three ways, all from the same clock edge:

- it is the synchronous reset of every flop of its domain, so every functional
  register can become a scan flop (FRAME_SIZE and the weight tables take it only
  together with the core domain's reset, as at power-up);
- it forces every clock gate of its domain open, the SRAM gates aside;
- it gates the domain's ready and valid outputs combinationally.

A pin must be held low for at least two cycles of its clock, so every register
sees at least two reset edges. The pin-level timing, and what a reset of one
domain alone does, are specified in Dravite-VQE interface, section Resets.


Scan
----

Scan has 16 chains and shifts at 100 MHz on both clocks. Chains 0 to 14 hold
the ``core_clk`` flops and chain 15 holds the ``ctrl_clk`` flops, so no chain
mixes the two domains. The core chains differ in length by at most one flop.

- Flops are swapped to scan flops after the floorplan and stitched by location
  after the first global placement. After the clock tree the chains are
  stitched again, ordered by clock gate, leaf buffer and placement, so a chain
  link rarely crosses between leaves, and the lengths, domains and ends stay as
  above.
- The four reset synchronizer flops stay off the chains, so no chain ends on a
  synchronizer's first stage. The SRAMs are not on the chains.
- The spare flops are plain flops, inserted after the swap, and both
  stitchings skip them by name, so they are on no chain and the chain lengths
  stay as above. A spare flop that a metal-only change uses is therefore not
  scan-testable (section ECO readiness).
- ``scan_en`` has its own buffer tree. It drives the scan enable of every scan
  flop and the test enable of every clock gate, so no gate closes during shift
  (DR-6). The SRAMs are therefore clocked in shift (section SRAM clock gates).
- Each ``scan_out`` bit is its chain's last flop ANDed with ``scan_en``, so the
  scan outputs are constant 0 in functional mode. In the RTL ``scan_out`` is
  tied to 0 and ``scan_in`` is unread until the chains are stitched.
- In the ``shift`` mode every port is held to a 3 ns budget at the 10 ns period.

The floorplan and scan check in CI checks the chain count, that no chain mixes
the domains, and that every clock gate's test enable is driven by ``scan_en``. A
scan shift simulation on the stitched netlist shifts a pattern through every
chain.


Power
-----

Idle means that both input streams are stalled and the registers are set, with
the core started and enabled. In idle the lanes, the aligner, the structural
error unit, the weighting unit and the pooling unit are gated as a whole near
the root, and the scoring window closes 48 cycles after the last block's L. The
clock trunk, the scheduler, the record queue, the buffers' address logic, the
stream input registers, the reset synchronizers and the register bank's ungated
flops keep running. The SRAMs see ``ce_in`` low whenever they are not accessed,
and their gates then hold their clocks low, so an idle macro draws leakage
alone.
A window bank is enabled only in the search cycles of its own frame type and
once for each fill beat written to it, and the block buffer 32P + 16 times per
block (16 reads in each of the 2P passes and the block's 16 beats).

The specification's limit is idle standard-cell power at most 15% of the
sustained figure. The idle-power report also judges the SRAMs: their power in
the idle run is at most 1.0 mW for the seven together, and the whole block
(standard cells and SRAMs) in the idle run takes at most 15% of the whole block
in the sustained run. Both figures come from the same corner and parasitics, with
activity from the testbench's idle run (``test=idle``) and sustained run
(``test=workload``). The SRAMs' figure rests on their typical-only timing views,
which give each macro 0.129 mW of leakage at every corner, so the seven idle
macros take about 0.90 mW of the 1.0 mW. That figure is an estimate.

The spare cells never switch and draw leakage alone. Their leakage is part of
the standard-cell figure in both runs, and the idle-power report states it on a
line of its own (section ECO readiness).

The power grid has M1 and M2 rails, M5 straps over the macro rows and M8 and M9
straps for the supply. Static drop is at most 2% of the supply on each rail,
with every SRAM taken as 3 mW and active every cycle (21 mW for the seven). The
block is flat, so the whole 2% belongs to this level.


Cells and layers
----------------

Standard cells are LVT, with SLVT on at most 25% of the cells. SLVT goes to
timing repair on the critical paths (gate enables, lane trees, the minimum)
and to the clock tree. The clock gate wrapper instantiates the LVT cell, and
the flow may swap it to SLVT. The flow sizes each SRAM gate up to ICGx8DC SLVT,
because ICGx2 drives a macro's 25 fF clock pin with about 120 ps of transition
at SS, twice the clock limit. RVT is not used. Signals are routed on M1 to M7,
and M8 and M9 carry only power.

The spare cells and the tie cells of the metal revision field are LVT and are
never resized or swapped (section ECO readiness). The SLVT limit is judged on
the cells without the spares, and the layout checks report the share both
ways. The layers below M1 are the base layers, which a metal-only change leaves
as they are.


Floorplan
---------

Area
~~~~

The cell area is not measured yet, so we estimate it from 50,000 cells at about
0.155 um2 each, an ASAP7 mix with about one flip-flop (0.29 um2) in four cells
and small gates around 0.11 um2. The outline is fixed at RTL freeze from the
placed cell area, at 52% utilization of cells and macros together.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - standard cells (estimate)
     - 50,000
     - 7,750
   * - ``fakeram_256x128``, 16.72 x 84.0 um
     - 4
     - 5,617.9
   * - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1
     - 1,556.1
   * - ``fakeram_256x64``, 16.72 x 42.0 um
     - 1
     - 702.2
   * - ``fakeram7_128x64``, 16.72 x 21.6 um
     - 1
     - 361.2
   * - cells and macros
     -
     - 15,987
   * - core at 52% utilization
     -
     - 30,745

A 3:2 rectangle of 30,745 um2 is 214.7 by 143.2 um, so the core is planned at
about 215 by 143 um, long side east-west. The macros take 27% of it.

The first synthesis at 18 lanes measured 7,802 um2 of standard cells, or
16,039 um2 with the macros in the study, which at 52% gives 30,844 um2, close
to the estimate. A 3:2 core of that area is 143.4 um tall, but the west column must
hold a window bank (84 um) above the block buffer (46.8 um) with a channel of
at least 14 um, 144.8 um in all. On a core of 220.32 by 146.88 um the 18 lanes
placed at 62.5%, and a 226.8 by 151.2 um core congested (peak RUDY 106%) and
missed timing by 18.5 ps (run records place-03 to place-05). The trial
floorplan therefore used a core of 233.28 by 155.52 um (3:2, 55.6% placed,
run record place-06) until the RTL was frozen. The layout now uses the outline
derived from the area at freeze, 245.43 by 163.62 um (section RTL freeze and
outline).

Placement
~~~~~~~~~

.. code-block:: text

    north
    +---------------------------------------------------------------------+
    | S0> chS <S1 | E0> chE <E1 | aligner |   lane array   | best  | <row |
    |   window banks, 84 um tall | distrib |   18 lanes     | match | <tile| east:
    |  (win_ west)               |         |                | weight|      |  rec_
    |-----------------------------+---------+                | pool  |      |
    | <block buffer>  structural  |scheduler|                | record|      |
    |  (cur_ west)     error      |         |                |       |      |
    +---------------- south: axil_, irq, clocks, resets, scan ------------+

The layout follows the data flow from the west inputs to the east records.

- The window banks are two facing pairs along the north-west, with their top
  edges on the north side of the core. S0 and E0 are mirrored (pins east), S1
  and E1 are in the north orientation (pins west), so each channel between a
  pair takes both banks' pins and read registers. The group spans four banks
  (66.9 um) and two channels of about 20 um, about 107 um of the width.
- The block buffer sits at the south-west, mirrored so that its pins face east
  toward the structural error unit.
- The row-above and tile SRAMs sit on the east edge, pins facing west, beside
  the weighting and pooling logic.
- The aligner and its distribution registers sit east of the banks, followed by
  the lane array, best match, weighting, pooling and record queue toward the
  east edge.
- The scheduler sits between the block buffer and the lane array, and the
  register bank at the south near the AXI4-Lite pins.
- Spare clusters lie on a grid of 16 by 10 points over the core and are fixed
  before global placement (section ECO readiness).
- Macros keep north or mirrored orientations, with no rotation. The gap between
  two macros side by side is either nothing or at least 14 um, because narrower
  row segments get no tap cells. The rows between the banks and the block
  buffer below them (32.8 um) run on past both macros, so that gap needs no
  minimum.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Edge
     - Ports
     - Pins
   * - west (M6)
     - ``win_`` and ``cur_``
     - 392
   * - east (M6)
     - ``rec_``
     - 68
   * - south (M5)
     - ``axil_``, ``irq``, clocks, resets, ``scan_``
     - 150

The 392 west pins on the 163.6 um edge need an average pitch of 0.42 um,
about six M6 tracks.
``core_clk`` sits at the middle of the south edge and ``ctrl_clk`` beside it.

The pin placer follows the placement, so a new netlist would move pins along
their edges. From release 1.1 every signal pin is placed, before the pin placer
runs, where release 1.0 had it, from a list generated from release 1.0's placed
layout, so the abstract that the chip's top is built around stays valid. A pin
check holds each routed layout to that list.

The floorplan, pin placement, grid and clock structure are scripts that find
their objects by name pattern. We judge them from the first placement's
congestion map and picture, and change them from what those show.


Sizing
------

We estimate a lane at 1,700 to 2,000 cells and the rest of the design at 16,000
to 20,000, so 17 lanes come near 50,000 cells. ``LANES`` is set at the first
synthesis to the value whose cell count comes nearest 50,000, and the RTL must
elaborate and pass its testbench at 17 and at 24.

The first synthesis gave 33,417 cells at LANES = 17 (run record synth-05),
well under the estimate, because a lane came to about 1,150 cells. A study at
other values gave 54,498 cells at 18 lanes, 58,479 at 20 and 67,461 at 24 (run
records synth-02 to synth-04, with an earlier synthesis script). Above 17
lanes every lane needs its own per-pass column and row-tap select, which adds
about 1,300 cells a lane, so the count jumps between 17 and 18. We set
``LANES = 18``, the value nearest 50,000 cells, and correct the planned size
to about 60,000 cells: the flow's synthesis at 18 lanes gives 60,481 cells
(synth-07). The die estimate above is updated to the floorplan in use.

Note that at 18 lanes the engine is both larger and slower than at 17 (593
against 561 cycles per block in the sustained run). The sizing rule asks for
the value nearest the cell estimate, so we follow it and record the cost here.

Note that more lanes are not always faster. At 18 lanes a pass spans two
vertical offsets and lasts 17 cycles, so a block takes 592 cycles against 560
at 17 lanes, and 19 lanes take 560 again. Every legal value meets the 640-cycle
limit.


RTL freeze and outline
----------------------

The RTL is frozen at commit 9e272b5. The runs after it (clock tree, routing
and the full sign-off run) asked for no RTL change, and a later change needs a
reason from a report, a review or a failing test. Release 1.1 gave each SRAM
its own clock gate (section SRAM clock gates). Release 1.2 drives bits 15:8 of
ID from eight kept tie cells (section ECO readiness), and the value that ID
reads does not change.

The outline at 52% utilization comes from the routed layout of the frozen
RTL (sign-off run signoff-02 on route-04), whose figures count the cells after
the clock tree, repair and scan, and the tap cells:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - standard cells (85,922 placed, no fill or tap)
     - 12,516
   * - tap cells
     - 119
   * - seven macros
     - 8,237
   * - total
     - 20,873
   * - core at 52%
     - 40,140

A 3:2 rectangle of 40,140 um2 is 245.4 by 163.6 um. On the row height of
0.27 um and the site width of 0.054 um that becomes 606 rows and 4545 sites,
a core of 245.43 by 163.62 um (40,157 um2, 52.0%), long side east-west. The
trial core of 233.28 by 155.52 um was at 57.5%. The macro and pin placement
scripts find their objects by query and scale with the core, so only the core
size changed. On the derived outline the routed layout (run records route-05
and signoff-03, layout route-11) holds 12,700 um2 of standard cells and taps,
52.1% with the macros.


ECO readiness
-------------

From release 1.2 the layout is a base for metal-only changes. A fault found
after the masks are made can then be fixed by redrawing metal layers alone, on
wafers whose base layers are already processed. The base carries spare cells
over the whole block and a metal revision field in the ID register. What the
block does is unchanged.

The spare cells are the one exception to the rule that every cell serves the
function. We keep them because without them a fault found after the masks
needs a new mask set. They take 2.2% of the standard-cell area and 1.5% of the
standard cells' leakage (run record spares-01).

Spare cells
~~~~~~~~~~~

A spare cluster is one row segment of 135 sites (7.29 um, 1.968 um2) with 18
LVT cells:

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - Cell
     - Count
     - Inputs on
     - Use in a change
   * - ``DFFHQNx1``
     - 2
     - tie-low (D, CLK)
     - a register
   * - ``INVx2``
     - 4
     - tie-low
     - polarity, Q from a flop's QN
   * - ``NOR2x1``
     - 3
     - tie-low
     - small logic, a reset to 0 in front of a flop
   * - ``XOR2x1``
     - 1
     - tie-low
     - a compare or a parity bit, an XNOR with an inverter
   * - ``BUFx2``
     - 1
     - tie-low
     - a longer connection, hold delay
   * - ``TIELOx1``
     - 1
     -
     - drives the 17 tie-low inputs
   * - ``TIEHIx1``
     - 1
     -
     - drives the 14 tie-high inputs
   * - ``NAND2x1``
     - 3
     - tie-high
     - small logic, a majority, a reset to 1 in front of a flop
   * - ``AOI22x1``
     - 1
     - tie-high
     - AND-OR in one stage, a 2:1 multiplexer with an inverter
   * - ``OAI22x1``
     - 1
     - tie-high
     - OR-AND in one stage

Every input sits on one of the cluster's two tie nets,
``spare_<row>_<col>_tie_lo`` and ``spare_<row>_<col>_tie_hi``, and every output
is open, so a spare loads no net and lies on no timing path. Cells are named
``spare_<row>_<col>_<kind><n>``, and checks find them by the prefix ``spare_``.
The flop is a plain flop without scan or reset, and its CLK is on the tie-low
net, so no clock reaches it.

The spares are LVT because a spare only leaks until a change uses it (an SLVT
cell leaks about ten times as much as its LVT twin), a metal change can never
change its Vt, and most of the logic that a change would patch is LVT. They
take nothing from the SLVT limit, which is judged without them.

Every standard cell must have a whole cluster within 20 um, measured as the
Manhattan distance to the cluster's far end. On a grid of pitch px by py the
worst point lies in the middle of a grid cell, px/2 + py/2 + 3.645 um from the
far end of a cluster. We keep 0.5 um of the 20 um for legalization, so px/2 +
py/2 must stay within 15.855 um. The placement script takes the grid with the
fewest points that meets this on the core:

- On the 245.43 by 163.62 um core that is 16 by 10 points, a pitch of 15.34 by
  16.36 um and 19.5 um at the middle of a grid cell.
- Each point takes the nearest free stretch of row within half a pitch, clear of
  taps. A point deeper inside a macro gets no cluster.
- The script stops when a point of the rows has no whole cluster within 20 um.

The count follows from this rule and not from an area share. In spares-01 the
grid gave 137 clusters (23 points found no free row), 2,466 cells and
269.7 um2, and utilization rose by 0.7 point. The worst distance was 19.71 um
from a row in the script and 19.52 um from a routed cell in the layout checks.
The release layout's figures are in the README.

A typical point has about two whole clusters within 20 um (the area from which
a cluster's far end lies within 20 um covers 2.1 grid cells), so a change finds about four flops, eight inverters,
six NAND2 and six NOR2 near it. That serves a repair of a few gates and a few
registers. Reach is counted per cell, so a change repeated in every lane needs
spares near each lane's copy of the gate, and nothing reports the spares per
lane.

The clusters go in at the end of the floorplan stage, after the scan swap and
the grid, so global placement places the logic around them. Every spare, the
flops included, is FIXED and dont_touch, as is every tie net. Repair, the clock
tree, hold buffering, fill and the ECO stage therefore leave them as placed,
and both scan stitchings skip them by name. A change that uses a spare first clears
dont_touch on what it rewires, because a dont_touch cell refuses every new
connection.

Every report judges the layout with the spares in. A check that would trip on
them leaves them out by name, with its reason and the count printed:

- The layout checks hold every cluster whole, fixed and abutting
  (``spare_clusters``) and the reach within 20 um (``spare_reach``), and give
  the SLVT share with and without the spares.
- The floorplan and scan check counts the spare flops apart from the plain
  reset synchronizer flops.
- The idle-power report gives the spares' leakage on a line of its own.
- The equivalence check drops the spares as dead logic. A spare reported as an
  unmatched register is a failure.

Metal revision field
~~~~~~~~~~~~~~~~~~~~

Bits 15:8 of ID are METAL_REVISION (Dravite-VQE interface, section Registers).
The field is 0 at every all-layer release, so ID still reads 0x565100nn, and a
metal-only change sets it to the number of its revision. Synthesis would fold a
constant register bit into the read logic, and a metal change would then have
nothing to move, so each bit has a cell of its own.

- ``vqe_metal_revision`` instantiates one ``TIELOx1_ASAP7_75t_L`` per bit,
  ``u_axil_regs.u_metal_revision.g_bit[N].u_tie``, which drives net
  ``u_axil_regs.metal_revision[N]`` into the ID read multiplexer. Synthesis
  keeps the cells and propagates no constant through them.
- Before the floorplan's tie fanout repair, a flow hook names each net and sets
  the cell and the net dont_touch. It stops unless it finds exactly eight
  tie-low cells that each drive one cell pin. The placement checks fail when a
  tie loses its name, its own net or its dont_touch.
- Global placement puts the ties beside their read multiplexer, near the
  AXI4-Lite pins.
- A change sets bit N by moving the multiplexer's input from
  ``metal_revision[N]`` to the tie-high net of a spare cluster. Every cluster
  has a TIEHI and a TIELO, and a whole cluster lies within 20 um of every cell,
  so both values are in reach and the field needs no tie-high of its own. The
  tie-low cell stays with its output open, so a later change can clear the bit.

Note that ID does not tell all-layer releases apart. Releases 1.1 and 1.2 both
read 0x565100nn.

Base layers
~~~~~~~~~~~

The base layers are every layer below M1 in the stack, and a metal-only change
leaves them as they are. The kit's layer map does not number the layers in
stack order (V1 is 21 and M2 is 20, and SDT and the Vt layers are numbered
above M9), so the line is drawn by place in the stack. Every datatype of a
layer belongs to its class.

.. list-table:: Layer classes (GDS numbers of the kit's layer map)
   :header-rows: 1
   :widths: 22 42 36

   * - Class
     - Layers
     - GDS layer numbers
   * - base
     - well, fin, P_SUB, Gate, Dummy, GCut, Active, Nselect, Pselect, LIG,
       LISD, V0, SDT, SLVT, LVT, SRAMDRC, SRAMVT, BOUNDARY, die outline
     - 1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 110, 100,
       235
   * - metal, redrawn
     - M1 (top cell only), V1 to V6, M2 to M7
     - 19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70
   * - metal, kept
     - V7, M8, V8, M9 (supply grid and the M9 supply pins)
     - 75, 80, 85, 90

M1 cannot be a base layer, because the cells' pins are M1 shapes and every
V1 via that reaches a pin carries its own M1 enclosure in the top cell. The M1
inside the cells and the M1 rails stay. Every cell is complete below M1, and the
top cell draws nothing there. The signal pins on M5 and M6 stay where the
abstract has them.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only change reconnects pins of existing cells and keeps every input
driven. No cell is added, removed, moved, resized or swapped to another Vt, and
no buffer, filler or decap changes. The usual moves are these:

- An input of a spare is cut off its tie net and connected to a signal, or
  moved to the other tie net, and an output of a spare takes over the inputs
  that it must drive.
- A spare flop's CLK is moved from its tie-low net to a clock leaf net.
- A bit of ``metal_revision`` is set as above.
- Any other input is moved to another existing net.

A change must keep these rules:

- A used spare flop joins the leaf net of the gate, or of the ungated tree,
  whose registers it joins, and never an SRAM gate's output. A flop on a port
  path takes the port registers' own leaf, since the port budgets count from
  their arrival.
- Its reset comes from the domain's synchronized reset through the cluster's
  NOR2 (reset to 0) or NAND2 (reset to 1) in front of D.
- No spare flop is a scan flop, so a register built from one is not
  scan-testable. This is a limit of every metal-only change.
- A unit gate's enable is changed only ahead of its enable flop. The gate's
  force-open in reset and its test enable on ``scan_en`` stay. A change to the
  weighting or pooling enables changes the clocks of the row-above or tile SRAM
  as well.
- A change on an SRAM input keeps the input's hold chain and puts its logic
  ahead of it. The spares hold no delay cells, so hold is mended with BUFx2 or
  pairs of inverters, and a cluster has one BUFx2 and four inverters.
- A status bit is inverted at its set condition, never at the read
  multiplexer. Inverted at the read, it would read 1 after reset, its W1C clear
  would act on the inverse, and ``irq`` would keep the old polarity. The
  revision's patch updates the interface.

The change follows the ECO rule of the requirements. The base release's RTL and
scripts stay as they are, so make still rebuilds the base, and the change is a
script on a copy of the base's routed database. Its RTL and test changes are a
patch in eco/ that make applies to a copy, and it has its own sign-off
configuration with the same limits, a [frozen] table and its own targets. The
stage:

1. reports the sha256 of the base DEF and GDS, which must equal those of the
   signed-off base;
2. makes the connections, and refuses a change that adds, removes, moves or
   resizes a cell, leaves an input open, gives a net two drivers or touches a
   supply net;
3. removes the wires of the touched nets and routes them again, incrementally
   in the global and then the detailed router;
4. writes the database, the netlist, the parasitics and the merged GDS.

The router may move other wires while it repairs, so the stage reports the
count of nets whose wires changed outside the touched set, and the metal
layers' XOR shows them too. ASAP7's technology LEF has no antenna rules and no
diode cell, so the stage's antenna check and sign-off's have nothing to judge
on this kit. This is a known limit.

.. list-table:: Checks of a metal revision
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Passes when
   * - sign-off
     - ``make signoff`` passes every step on the revision's layout. Its
       configuration's [frozen] table starts from the base DEF and keeps
       ports, placement, base_layers, pins, pin_order, outline and clock_tree,
       with the layers V7, M8, V8 and M9. A spare flop that the change puts on
       a clock is listed under except, with its reason.
   * - base-layer XOR
     - Every base layer of the flattened GDS equals the base GDS shape for
       shape, and the GDS holds no layer outside the kit's layer map. This is
       the project's own check of the GDS from which masks are made.
   * - equivalence
     - The changed netlist is proved equal to the patched copy of the RTL.
   * - testbench
     - Every run passes on the changed netlist under a renewed lock of the
       testbench whose only change is the expected METAL_REVISION, because the
       locked testbench expects 0.
   * - hand-off
     - The views are written again and the timing models read back at SS, TT
       and FF. The LEF is identical to the base's, and the change of each
       port's clock arrival against the base is stated.

The base-layer XOR must fail on a copy with one cell moved by ten sites, and
the stage must refuse an added, a removed, a moved and a resized cell.

ECO timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage times the layout in four views (``func`` and ``shift``, each at
SS with ageing and at FF). A metal-only change is judged in them before
sign-off runs, so they read what sign-off reads:

- The wires are extracted by OpenROAD from the stage's DEF, with the
  platform's via resistances on the cut layers, which the technology LEF lacks.
- Each view reads the wires before the SDC, so the reference register of the
  port budgets is picked on the loaded tree.
- The views read run-time copies of the sequential Liberty files in which the
  ICG's falling CLK to GCLK arc has no condition. With ``scan_en`` at 1 the
  condition drops the unconditional arc, and no rising edge passes the gate.

``make eco-compare``, a step of ``make signoff``, times the DEF that a sign-off
run read in the four views. In each mode it compares the 20 worst setup ends at
SS and the 20 worst hold ends at FF, from both sides' lists, with sign-off's
slack, and fails when a pair differs by more than 1 ps or an end is missing. On
signoff-11's layout the largest difference was 0.001 ps (run record eco-02).
Hold at SS and setup at FF are not compared. The ends that a change touches are
judged by the views' full recheck, in which any miss fails.

Metal revision 1
~~~~~~~~~~~~~~~~

Metal revision 1 of the 50p block repairs FR-1 (Dravite-VQE design review) in
the metal layers of route-16, the layout of releases 1.2 and 1.2.1, and sets
METAL_REVISION to 1, so ID reads 0x56510112. The revision stays as released.
It builds at commit 0b8e1b2 (tag v1.5), where the base release's RTL and
scripts are those of route-16, ``make final`` gives route-16's DEF and ``make
<target> REVISION=1`` builds the revision under ``build/r1/``. Its scripts and
patch stay in eco/, but later sources build no revision.

From commit eb66c89 rtl/ carries the same repair (``enable_clearing`` and
``cfg_start_enable`` below) with METAL_REVISION at 0, so the layouts of release
1.6, route-17 and 60p-route-03, carry it in every layer.

The scheduler starts a block at the end of the core cycle in which its start
condition is true (the start cycle), and that condition reads ENABLE. ENABLE
is a register of the control domain and changes at the control edge at which
its write takes effect. When that edge also ends a start cycle, the mode
register still samples the old ENABLE, and the block starts after the clear.

FR-1's row proposed ENABLE AND (D OR NOT G), with D the D input of the ENABLE
flop and G the enable of the register bank's clock gate (commit or control
reset). As logic from the flop's input it misses timing. Its path starts at
the control reset synchronizer, runs through the reset tree and the flop's input
logic, and is captured at the core edge in mid control cycle, 909.1 ps after
launch. Routed on route-16 it had -257.7 ps of setup slack at SS with ageing,
and the 88.9 um net from a NAND2x1 reached 165.6 ps of transition against the
limit of 120 ps. We therefore register the clear one control cycle ahead. A
commit is known then, because the commit flop's D input is true and AW and W
are held until the commit ends. The patch in eco/ does this in RTL terms:

- The register bank holds ``enable_clearing``, set in the cycle before a
  commit that writes CTRL with strobe 0 and ENABLE at 0, and cleared in
  control reset.
- Its new output ``cfg_start_enable`` is ``cfg_enable`` AND NOT
  ``enable_clearing`` AND NOT reset. In every cycle this equals ENABLE AND
  (D OR NOT G), because the write registers cannot change between the cycle
  before a commit and the commit's own cycle.
- The scheduler's ``start_block`` takes ``cfg_start_enable`` in place of
  ``cfg_enable``. RUNNING, ``run_next`` and the stream readies keep
  ``cfg_enable``, so they change at the same edges as in the base.
- Bit 0 of ``vqe_metal_revision`` is a ``TIEHIx1_ASAP7_75t_L``.

Its behaviour in the cases that matter:

- A clear whose commit ends at control edge X holds the start condition false
  at both core edges of the control cycle before X. A block whose start cycle
  would have ended at the middle edge does not start. It is not in flight, so
  it starts when ENABLE is set again, as every later block does.
- A control reset holds the start condition false from the first control cycle
  of the synchronized reset, so no block starts from then on.
- A commit that leaves ENABLE at 1 (a write to another register, or CTRL with
  ENABLE set) does not set ``enable_clearing`` and delays no start.
- ENABLE set while idle still reads 0 until the edge at which the write takes
  effect, so a start waits for that edge as in the base.
- Commits are at least three control cycles apart (a commit, the B response,
  then a new AW and W), so a clear and a set never meet in one cycle.
- Every input of the new logic is a register of the control domain or the
  synchronized control reset. ``enable_clearing`` is 0 from the first control
  edge in reset, and the reset itself holds the start condition false until
  then.

The new paths into the scheduler start at ``enable_clearing``, at the reset
synchronizer and at ENABLE, and are captured by the scheduler's registers at
the next core edge, like the base's path from ENABLE. The worst of them ends at
``u_scheduler.read_row[3]`` through the FIRST_ROW adder, so the new logic must
reach the start condition within about 265 ps of the control clock's arrival at
its flops. Hold is checked at the coincident edge, at FF.

The change is one script for both builds (eco/metal_revision_1_change.tcl),
and a short script for each build names the cells and nets of its layout that
synthesis named (eco/metal_revision_1.tcl for route-16, and
eco/metal_revision_1_60p.tcl for the 60p derivative, subsection Metal revision
1 of the 60p derivative below). The script checks every name before a pin
moves. For route-16 it takes its cells from the spare clusters nearest the
commit flop and the ENABLE flop that have them free, which are ``spare_0_10``
and ``spare_2_10``:

======================  ===========  ==============================================
Spare cell              Master       Function
======================  ===========  ==============================================
``spare_0_10_nand0``    NAND2x1      NOT (commit next AND write word is CTRL)
``spare_0_10_nor0``     NOR2x1       and strobe 0
``spare_0_10_nand1``    NAND2x1      NOT (... AND write data bit 0 at 0)
``spare_0_10_inv0``     INVx2        D of ``enable_clearing``
``spare_0_10_dff0``     DFFHQNx1     ``enable_clearing``, on the commit flop's leaf
``spare_0_10_nand2``    NAND2x1      ``enable_clearing`` OR reset
``spare_2_10_nor0``     NOR2x1       ``cfg_start_enable``
``spare_2_10_inv0``     INVx2        NOT ``cfg_start_enable``, to the start condition
======================  ===========  ==============================================

The flop's CLK joins ``clknet_leaf_2_ctrl_clk``, the leaf of the ungated
``ctrl_clk`` tree that clocks the commit flop and the reset synchronizer. Its
reset comes through its D input, because the commit flop's next state is 0 in
control reset. The write word's decode of CTRL is the AND4 ``_046575_`` that the
ENABLE flop's input logic uses, and the script stops unless that net's fan-in
cone holds the ten write word flops alone.

The start condition's gate is the OR4 ``_092464_`` beside ``u_scheduler.mode``,
whose pin A took NOT ENABLE from the flop's buffer tree, so the inverter drives
it directly. The OR4 and the OR5 after it form NOT ``start_block`` from its
eight terms, so every load behind the pin is a use of ``start_block``. The
script stops unless the pin is on the ENABLE flop's buffer tree with that
polarity. Bit 0 of the revision field moves, as in section Metal revision field,
to the tie-high net of the cluster nearest its load (``spare_0_10``).

The spare flop is not a scan flop, so ``enable_clearing`` and the gates in front
of it are not scan-testable, which section Metal-only change allows for. The
other new gates are seen in capture through the scheduler's registers, as the
gate that they feed is. No fault coverage was computed for them, as for the rest
of the block. Sign-off's frozen check lists the spare flop under except, since
it adds a sink to the clock tree.

The revision has its own design description (``design_r1.json``, which names
the patched copy under ``build/r1/source/`` and sets the testbench's expected
METAL_REVISION to 1), sign-off configuration and clock reference. Its sign-off
adds these steps to the base's:

- the base-layer XOR against route-16's GDS, built in the same run;
- the ECO stage's four views of the changed database, with the worst setup and
  hold paths through the start condition's new input;
- the equivalence check of the changed netlist with the patched copy, which
  must fail against the base sources and against the revision field's patch
  alone;
- ``make function-points`` on the patched copy and the ENABLE sweeps on the
  changed routed netlist.

Metal revision 1 of the 60p derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes the same patch at 21 lanes on 60p-route-02, the layout of
release 1.3, and reads ID 0x56510115. At commit 0b8e1b2, ``make <target>
VARIANT=60p REVISION=1`` builds it under ``build/60p/r1/``, with its own design
description (``design_60p_r1.json``), sign-off configuration (the derivative's
limits and a frozen table from 60p-route-02's DEF) and clock reference, and its
sign-off adds the same steps as the 50p revision's. At that commit ``make final
VARIANT=60p`` gives 60p-route-02's DEF, which the revision stage checks before
it starts.

The derivative's layout differs where it matters. The write word's decode of
CTRL is the AND3 ``_045256_``, NOT ``start_block`` is the OR5 ``_098390_``,
whose pin A takes NOT ENABLE from the flop's buffer tree through the inverter
``rebuffer26656``, and the reset synchronizer reaches its first inverter
through one repair buffer. The commit flop and the reset synchronizer lie near
the south edge at x = 122 um, the ENABLE flop and the write registers about
100 um east at x = 202 um, and the start gate 60 um north of those, at
(155, 80) um. No cluster is near all three, so the cells are placed by what
each part of the logic needs:

==================================  ===========  =====================================================
Spare cell                          Master       Function
==================================  ===========  =====================================================
``spare_1_13_nand0``                NAND2x1      NOT (write word is CTRL AND write data bit 0 at 0)
``spare_1_13_nor0``                 NOR2x1       and strobe 0
``spare_1_13_buf0``                 BUFx2        the decode, to the commit flop's cluster
``spare_0_7_nand0``                 NAND2x1      NOT (commit next AND decode)
``spare_0_7_inv0``                  INVx2        D of ``enable_clearing``
``spare_0_7_dff0``                  DFFHQNx1     ``enable_clearing``, on the commit flop's leaf
``spare_0_7_nand1``                 NAND2x1      ``enable_clearing`` OR reset
``spare_0_7_buf0``                  BUFx2        the same, to the start gate's cluster
``spare_4_10_nor0``                 NOR2x1       ``cfg_start_enable``
``spare_4_10_inv0``                 INVx2        NOT ``cfg_start_enable``, to pin A of ``_098390_``
==================================  ===========  =====================================================

- The decode sits among the write registers, in the cluster nearest the ENABLE
  flop (``spare_1_13``). Decoded beside the commit flop as in route-16, the
  write registers' outputs crossed the die and broke the 120 ps transition
  limit (208.5 ps at SS on the write strobe's output).
- The spare flop, its D logic and the OR with the reset sit in the cluster
  nearest the commit flop (``spare_0_7``), on the commit flop's ungated leaf
  ``clknet_leaf_1_ctrl_clk``, beside the reset synchronizer.
- The start enable's two gates sit in the cluster nearest the start gate
  (``spare_4_10``), and take NOT ENABLE from the net that pin A leaves, which
  already runs there. Beside the ENABLE flop, as in route-16, the reset
  synchronizer's path through them missed setup by 52.1 ps at SS aged.
- Both nets that cross the die (about 108 and 110 um) are driven by the
  clusters' BUFx2 spares.

Bit 0 of the revision field moves to the tie-high of ``spare_0_13``, the
cluster nearest its load. The change uses 11 spare cells, route-16's nine and
the two buffers, and it is equal in function to route-16's change: the
equivalence check proves each against the patched copy at its own lane count.


UHD 60p derivative
------------------

The 50p block meets UHD 50p: a 16x16 block every 679 cycles at 1.1 GHz,
against which the specification sets 640 and the block at 18 lanes takes 594.
UHD at 59.94 and 60 frames per second needs 32,400 blocks 60 times a second,
one every 566 cycles at the same clock, and at the specification's share of
the budget (640 of 679) at most 533. The derivative ``dravite_vqe_60p`` meets
that with the specification's size parameter alone: the same RTL, constraints,
flow and scripts, built with ``LANES`` = 21, on the 50p block's outline, pins,
grid and clocks, so that the engines of a 60p encoder take the same slots on
the die. Its limits are the 50p block's, with a cell ceiling of 134,000 (twice
a 67,000-cell estimate at 21 lanes), a rate of at most 533 cycles per block and
the die at most 41,950 um2.

Lane count
~~~~~~~~~~

From the pass table (section Search schedule), 19 lanes take 560 cycles per
block and miss 533. 20 lanes take 528 and leave 5 cycles for the row starts,
which add about 50/W cycles for a frame W blocks wide (section Throughput), so
they would miss at frames about 10 blocks wide or narrower. 21 lanes search in
14 passes (10 of 17 cycles, 3 of 18 and 1 of 16), 240 cycles a search and at
most 496 cycles per block with all 16 write bubbles, and 22 lanes gain nothing
on that. The derivative therefore has 21 lanes. Like 18, 21 is above 17, so
every lane already has the per-pass column and tap select, and nothing in the
RTL is new.

The testbench's sustained run at 21 lanes gives 498 cycles per block and a
record latency of 14 cycles, against 533 and 16 (run record 60p-function-01).
By frame width the derivative takes 497 cycles per block over a UHD row, 522
at two blocks wide and 546 at one block wide, so it meets 533 from two blocks
wide, as the 50p block meets 640 from two blocks wide.

Size
~~~~

The flow's synthesis at 21 lanes gives 68,217 cells, 16,781 of them
registers, and 18,636 um2 with the seven macros, 10,399 um2 of standard cells
(run record 60p-route-01), against 60,206 cells and 9,146 um2 at 18 lanes
(synth-08). Each of the three added lanes costs about 2,670 cells, with its
share of the aligner's fifth lane-group copy and the wider minimum. The count
is 1.8% above the 67,000-cell estimate, so the planned size of the derivative
is corrected to about 68,200 cells at synthesis, about half of the 134,000-cell
ceiling.

On the 50p block's core of 245.43 by 163.62 um (40,157 um2), the derivative
places 13,829 um2 of standard cells with taps, 55.0% with the macros, and
routes at 14,190 um2, 55.8%, against 51.8% for the 50p block (route-16). The
requirements set 52% at RTL freeze, which derived the 50p outline. At 21 lanes
52% would need about 43,130 um2 of core, more than the derivative's die limit
allows, so the derivative keeps the 50p outline at 55.8% and the layout checks
hold it to 56% +/- 2. That departure from the 52% rule stays open. The spare
cells are the same 137 clusters and 269.7 um2, 1.90% of the derivative's
standard-cell area (2.14% at 18 lanes), with a whole cluster within 19.55 um of
every standard cell.

Floorplan
~~~~~~~~~

Nothing in the floorplan moves. The macro, pin, grid, spare-cell and clock
scripts find their objects by name on the same core, so the window banks, the
block buffer and the row-above and tile buffers stand where the 50p block has
them, every signal pin stands where release 1.0 put it, and the 137 spare
clusters keep their grid. The three added lanes go into the lane array, which
the placer widens between the aligner's distribution registers, east of the
window banks, and the best-match unit toward the east edge. The lanes read no
SRAM. A window bank and the block buffer still give one row a search cycle to
the aligner, and only the aligner's copies of that row fan out to five lane
groups (5, 4, 4, 4 and 4 lanes) instead of four (5, 4, 5 and 4).

Memory accesses per block fall with the number of passes. Each search cycle
still reads one window row from both banks of the search's frame type and, in
pass cycles 0 to 15, one block row, so no SRAM port sees a new pattern or a
faster cycle. A block has 2 x 240 = 480 search cycles (576 at 18 lanes), the
block buffer is enabled 32P + 16 = 464 times per block (560), and the fill
stream still writes one strip of each type per block, in the other type's
search. Per cycle of the sustained run that is 1.93 window-bank enables and
0.93 block-buffer enables, against 1.94 and 0.94 at 18 lanes.

Timing
~~~~~~

These paths grow with the lane count:

- the aligner's group copies of the window and block rows, now five;
- the first minimum stage, which reduces 21 lanes to 6 candidates in two
  compare levels, as it reduces 18 to 5;
- the second minimum stage, which compares 7 entries all against all instead
  of 6, still one comparator deep;
- ``pass_load`` and ``pass_index``, each from one aligner register to the
  select tables of all 21 lanes;
- the lane clock enable, from one scheduler register to the 21 lane gates'
  enable flops.

Synthesis estimated lane 18 into the candidate registers 6.6 ps short, and
placement met it. The derivative's worst setup and hold paths at sign-off are
in run record 60p-route-01.

Hold and congestion
~~~~~~~~~~~~~~~~~~~

Hold repair after the tree inserted 2,546 buffers, against 2,189 in route-16.
By class, register-to-register paths took 871 (444 in route-16), SRAM inputs
805 (869) and ports 831 (843). Global routing of the derivative leaves 2 gcell
edges over the router's reserve, as route-16 does, none short of tracks.

Power and IR drop
~~~~~~~~~~~~~~~~~

The SRAMs and the aligner do the same work per cycle as at 18 lanes (section
Floorplan above), while the lanes run 20.2 lane cycles per core cycle against
17.5, since a block's 289 offsets of each search now take 480 search cycles
instead of 576. Sustained power therefore rises by a few percent, mostly in
the lane array. Idle power is mostly the clock of the ungated registers and the
trunk (section Power), and the derivative adds three lane gates with their
enable flops and a longer trunk, so the idle share stays near the 50p block's.
The grid is unchanged, and the static drop scales with the total current.
The figures are in run record 60p-route-01.

What the two builds share
~~~~~~~~~~~~~~~~~~~~~~~~~

The two builds share the RTL, the constraints of both modes, the flow
configuration and its scripts, the spare-cell grid, the metal revision field
(its eight tie cells keep their names) and the project's checks. The variant
is chosen by ``make VARIANT=60p``, which sets ``LANES`` to 21 and builds under
``build/60p/``. What differs is the design description (the same files with
``VQE_LANES=21``), the sign-off configuration with the derivative's limits,
the clock reference fixed from the derivative's layout, the layout checks'
utilization target and the rate limit of the function points; ``make`` alone
builds the 50p block as released. ID reads 0x56510015 on the derivative, its
bits 7:0 being the lane count, against 0x56510012 on the 50p block, so software
tells the two apart. Every view of both builds carries the cell name
``dravite_vqe`` (Dravite-VQE integration notes, section UHD 60p derivative).


Verification
------------

The self-checking testbench drives both input streams and the registers from
the cases that the reference model writes, and checks every record against the
model. Its runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it exercises
   * - ``test=workload``
     - sustained frames with real motion and a flat region for the tie rule,
       the throughput and latency figures, and the activity for power
   * - ``test=idle``
     - streams stalled with the registers set, the activity for idle power
   * - ``test=stalls`` with ``seed=1`` and ``seed=2``
     - random stalls on all three streams, including ``rec_tready`` over
       tile-completing blocks
   * - ``test=small``
     - frames of 7x6 and 1x1 blocks, and two frames back to back
   * - ``test=core_reset``
     - core reset at a frame boundary and in mid-frame, then START and a full
       frame, with an access in the first cycle after the reset
   * - ``test=ctrl_reset``
     - control reset in mid-traffic, with an access in the first cycle after
       the reset
   * - ``test=ctrl_replay``
     - a CTRL write dropped by a control reset and started again in the first
       cycle after it, with the next frame latching the size and tables
       written before the reset
   * - ``test=axil``
     - every register, strobes, responses, collisions and AW and W order
   * - ``test=midwrite``
     - register writes in mid-frame, effective from the next frame
   * - ``test=errors``
     - every framing error cause and its interrupt

The same runs repeat on the synthesized and final netlists in sign-off. A short
four-state simulation checks that no control output is unknown after reset, and
a scan shift simulation covers every chain.

The SRAM models drive the inverse of the last word read after an edge with
``ce_in`` low, so a unit that took read data in the wrong cycle would take a
wrong word. The SRAM clock gates remove those edges, so a separate SRAM read
check runs the same eleven runs on the RTL with an assertion at every place where
read data is taken: the macro's previous edge must be an enabled read in the
cycle before. It counts the takes of each macro and fails when a macro that the
run uses shows none.

The base for metal-only changes is checked on the layout itself. The layout
checks hold the spare clusters and their reach, and the testbench's ID reads
show the revision ties at 0. A demonstration on a copy of the base (run record
metal-eco-01) sets METAL_REVISION to 0x01 in metal alone, and its record gives
the checks of section ECO readiness that ran. No testbench runs on its netlist,
because the locked testbench expects 0. ``make eco-compare`` runs in every
``make signoff``.
