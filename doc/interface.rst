Dravite-VQE interface
=====================

Dravite-VQE takes two AXI4-Stream inputs on the core clock, the window fill
from the frame-fetch DMA and the current blocks from the reconstruction loop,
and sends one AXI4-Stream of block and tile records to the rate controller. An
AXI4-Lite slave on the control clock holds the configuration, the frame results
and the interrupt. The algorithm, the search schedule and the memories are
specified in Dravite-VQE plan.


Ports
-----

Every ``win_``, ``cur_`` and ``rec_`` port is timed on ``core_clk``, and every
``axil_`` port and ``irq`` on ``ctrl_clk``. Signals are active high unless the
name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, asynchronous pin sampled by its synchronizer
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock, 550 MHz from the same PLL, every rising edge on a
       ``core_clk`` rising edge
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - control reset, active low, asynchronous pin sampled by its synchronizer
   * - ``win_tdata``
     - in
     - 128
     - ``core_clk``
     - one row of one window strip, 16 pixels
   * - ``win_tvalid``
     - in
     - 1
     - ``core_clk``
     - window beat valid
   * - ``win_tready``
     - out
     - 1
     - ``core_clk``
     - window beat ready
   * - ``win_tlast``
     - in
     - 1
     - ``core_clk``
     - last (32nd) beat of a strip
   * - ``win_tuser``
     - in
     - 1
     - ``core_clk``
     - first beat of a frame
   * - ``cur_tdata``
     - in
     - 256
     - ``core_clk``
     - one row of the current block, source row in bits 127:0, encoded row in
       bits 255:128
   * - ``cur_tvalid``
     - in
     - 1
     - ``core_clk``
     - current-block beat valid
   * - ``cur_tready``
     - out
     - 1
     - ``core_clk``
     - current-block beat ready
   * - ``cur_tlast``
     - in
     - 1
     - ``core_clk``
     - last (16th) beat of a block
   * - ``cur_tuser``
     - in
     - 1
     - ``core_clk``
     - first beat of a frame
   * - ``rec_tdata``
     - out
     - 64
     - ``core_clk``
     - block or tile record
   * - ``rec_tvalid``
     - out
     - 1
     - ``core_clk``
     - record valid
   * - ``rec_tready``
     - in
     - 1
     - ``core_clk``
     - record ready
   * - ``rec_tlast``
     - out
     - 1
     - ``core_clk``
     - last record of a frame
   * - ``rec_tuser``
     - out
     - 1
     - ``core_clk``
     - record type, 0 block, 1 tile
   * - ``axil_awaddr``
     - in
     - 12
     - ``ctrl_clk``
     - write byte address
   * - ``axil_awprot``
     - in
     - 3
     - ``ctrl_clk``
     - unread
   * - ``axil_awvalid``
     - in
     - 1
     - ``ctrl_clk``
     - write address valid
   * - ``axil_awready``
     - out
     - 1
     - ``ctrl_clk``
     - write address ready
   * - ``axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - write byte strobes
   * - ``axil_wvalid``
     - in
     - 1
     - ``ctrl_clk``
     - write data valid
   * - ``axil_wready``
     - out
     - 1
     - ``ctrl_clk``
     - write data ready
   * - ``axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``axil_bvalid``
     - out
     - 1
     - ``ctrl_clk``
     - write response valid
   * - ``axil_bready``
     - in
     - 1
     - ``ctrl_clk``
     - write response ready
   * - ``axil_araddr``
     - in
     - 12
     - ``ctrl_clk``
     - read byte address
   * - ``axil_arprot``
     - in
     - 3
     - ``ctrl_clk``
     - unread
   * - ``axil_arvalid``
     - in
     - 1
     - ``ctrl_clk``
     - read address valid
   * - ``axil_arready``
     - out
     - 1
     - ``ctrl_clk``
     - read address ready
   * - ``axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``axil_rvalid``
     - out
     - 1
     - ``ctrl_clk``
     - read data valid
   * - ``axil_rready``
     - in
     - 1
     - ``ctrl_clk``
     - read data ready
   * - ``irq``
     - out
     - 1
     - ``ctrl_clk``
     - interrupt, level, from a register
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs, bits 14:0 on ``core_clk`` and bit 15 on ``ctrl_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, 0 while ``scan_en`` is 0

Port timing
~~~~~~~~~~~

The budgets are the external delays, counted from the mean clock arrival at the
port registers. A stream's budget holds for both directions, its ``tready``
included. Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Mode ``func``
     - Mode ``shift`` (10 ns)
   * - ``win_``
     - 500 ps
     - 3 ns
   * - ``cur_``
     - 365 ps
     - 3 ns
   * - ``rec_``
     - 365 ps
     - 3 ns
   * - ``axil_`` and ``irq``
     - 900 ps
     - 3 ns
   * - ``scan_``
     - constant
     - 3 ns


Streams
-------

Pixels are 8-bit unsigned. In every data word pixel j occupies bits 8j+7:8j of
its half, lowest column first. Frames are W x H blocks, with W and H from the
register FRAME_SIZE as latched for the frame (section Frame control).

Window fill
~~~~~~~~~~~

One ``win_`` beat is one row of one strip, 16 pixels. Strip k (k = 0 to W) of
block row r covers columns 16k-8 to 16k+7 and rows 16r-8 to 16r+23 of the
padded frame, in 32 beats, top row first. Source strips come from the previous
source frame and encoded strips from the previous encoded frame. The DMA pads
the picture edges.

- Order within a frame: for r = 0 to H-1, for k = 0 to W, source strip (r, k)
  and then encoded strip (r, k). A frame is 2H(W+1) strips, or 64H(W+1) beats.
- ``win_tlast`` is 1 on the 32nd beat of every strip and 0 elsewhere.
- ``win_tuser`` is 1 on the first beat of a frame (row 0 of source strip (0, 0))
  and 0 elsewhere.
- Frames follow each other with no gap in the order.

Current blocks
~~~~~~~~~~~~~~

One ``cur_`` beat is one row of a block: bits 127:0 the current source row and
bits 255:128 the current encoded row. A block is 16 beats, top row first, and
blocks come in raster order (block column fastest), so a frame is 16WH beats.

- ``cur_tlast`` is 1 on the 16th beat of every block and 0 elsewhere.
- ``cur_tuser`` is 1 on the first beat of a frame's first block and 0
  elsewhere.

The current frame of one frame is the previous frame of the next. The window
fill of frame f therefore carries the current source and encoded frames of
frame f-1.

Records
~~~~~~~

Each block gives one block record (``rec_tuser`` = 0). A block that completes a
tile gives a tile record (``rec_tuser`` = 1) right after its block record, with
no other record between them. Records leave in block order. ``rec_tlast`` is 1
on the frame's last record, which is always the tile record of its last block,
and 0 on every other record.

.. list-table:: Block record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - weighted block error E
   * - 23:16
     - block column c
   * - 31:24
     - block row r
   * - 36:32
     - source vector x + 8 (0 to 16)
   * - 41:37
     - source vector y + 8
   * - 46:42
     - encoded vector x + 8
   * - 51:47
     - encoded vector y + 8
   * - 55:52
     - coherence index h
   * - 59:56
     - masking index m
   * - 63:60
     - 0

.. list-table:: Tile record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - tile error, the sum of E over the tile's blocks
   * - 39:32
     - tile column u = c >> 2
   * - 47:40
     - tile row t = r >> 2
   * - 52:48
     - number of blocks in the tile (1 to 16)
   * - 63:53
     - 0


Flow control
------------

Any pattern of ``win_tvalid``, ``cur_tvalid`` and ``rec_tready`` is legal.
Whatever the stalls, the engine takes every input beat exactly once, in order,
and sends every record exactly once, in order, so no beat or record is lost or
duplicated.

- A beat is taken at a rising edge at which its ``tvalid`` and ``tready`` are
  both high. ``win_tready`` and ``cur_tready`` may rise and fall in any cycle,
  and may fall without a beat having been taken. Sources must follow the
  AXI4-Stream rules and hold a beat until it is taken.
- Once ``rec_tvalid`` is high it stays high, and ``rec_tdata``, ``rec_tlast``
  and ``rec_tuser`` stay stable, until the record is taken. Only a core reset
  drops a record (section Resets).
- With ``rec_tready`` low, at most four records are waiting or in the pipeline.
  No further block starts, and the input readies fall once the buffers are
  full.
- ``win_tready`` is high when the window input register can take a beat and
  the strip being filled has a free slot. Its exact timing is free.
- Outside the stopped and reset states (sections Frame control and Resets),
  ``cur_tready`` is high in a cycle in which the current-block input register
  is empty or writes its beat to the block buffer, and the next beat is not the
  first of a block whose block-buffer slot is still in use. It is low in every
  other cycle.

Slot release
~~~~~~~~~~~~

The testbench finds the last search cycle L(n) of block n from the ports
through this rule. Blocks take the four block-buffer slots in turn, so block
n+4 uses the slot of block n, which is free from cycle L(n)+1. Suppose that in
some cycle x before L(n) every beat up to the last beat of block n+3 has been
taken, the input register is empty, and the first beat of block n+4 is offered
with ``cur_tvalid`` high, which stays high until it is taken, with the core
enabled and out of reset. Then ``cur_tready`` is low from cycle x up to and
including cycle L(n) and high in cycle L(n)+1, and the beat is taken at the
edge that ends cycle L(n)+1.

While searches run, the input register empties in the bubble before the next
pass, at most 20 cycles after its beat was taken. When no search runs it
empties in the next cycle.


Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address with 32-bit data. Address
bits 11:2 select the register and bits 1:0 are ignored. ``axil_awprot`` and
``axil_arprot`` are not used. Reserved bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 24 10 14 14 26

   * - Address
     - Name
     - Access
     - Reset value
     - Domain
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - control
     - enables
   * - 0x004
     - COMMAND
     - WO
     - reads 0
     - control
     - START
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - control
     - running, frame done, error causes
   * - 0x010
     - FRAME_SIZE
     - RW
     - 0x008600EF
     - power-up
     - frame size in blocks, minus one
   * - 0x020
     - COHERENCE_WEIGHTS0
     - RW
     - 0x58504840
     - power-up
     - Wc[0] to Wc[3]
   * - 0x024
     - COHERENCE_WEIGHTS1
     - RW
     - 0x78706860
     - power-up
     - Wc[4] to Wc[7]
   * - 0x028
     - COHERENCE_WEIGHTS2
     - RW
     - 0x98908880
     - power-up
     - Wc[8] to Wc[11]
   * - 0x02C
     - COHERENCE_WEIGHTS3
     - RW
     - 0xB8B0A8A0
     - power-up
     - Wc[12] to Wc[15]
   * - 0x030
     - MASKING_WEIGHTS0
     - RW
     - 0x373A3D40
     - power-up
     - Wm[0] to Wm[3]
   * - 0x034
     - MASKING_WEIGHTS1
     - RW
     - 0x2B2E3134
     - power-up
     - Wm[4] to Wm[7]
   * - 0x038
     - MASKING_WEIGHTS2
     - RW
     - 0x1F222528
     - power-up
     - Wm[8] to Wm[11]
   * - 0x03C
     - MASKING_WEIGHTS3
     - RW
     - 0x1316191C
     - power-up
     - Wm[12] to Wm[15]
   * - 0x040
     - FRAME_SCORE
     - RO
     - 0x00000000
     - core
     - score of the last completed frame
   * - 0x044
     - FRAME_COUNT
     - RO
     - 0x00000000
     - core
     - frames completed since the core reset
   * - 0x048
     - FRAME_CYCLES
     - RO
     - 0x00000000
     - core
     - core cycles of the last completed frame
   * - 0x0FC
     - ID
     - RO
     - 0x565100nn
     - constant
     - identity, metal revision and ``LANES`` (nn, 0x11 at 17 lanes)

The domain tells which reset returns a register to its reset value. Control
registers are reset by the control reset and core registers by the core reset.
Power-up registers are reset only at a control edge at which both resets are
asserted, as at power-up (section Resets). ID never changes while the block
runs. Every other address is unmapped.

Fields
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 10 38

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - CTRL
     - 0
     - ENABLE
     - RW
     - the core may start blocks (section Frame control)
   * - CTRL
     - 1
     - FRAME_IRQ_EN
     - RW
     - FRAME_DONE raises ``irq``
   * - CTRL
     - 2
     - ERROR_IRQ_EN
     - RW
     - any error cause raises ``irq``
   * - COMMAND
     - 0
     - START
     - WO
     - writing 1 starts a stopped core, writing 0 does nothing
   * - STATUS
     - 0
     - RUNNING
     - RO
     - the core is started, ENABLE is set and the core is out of reset
   * - STATUS
     - 1
     - FRAME_DONE
     - W1C
     - a frame has completed
   * - STATUS
     - 4
     - WIN_TLAST_ERR
     - W1C
     - ``win_tlast`` out of place
   * - STATUS
     - 5
     - CUR_TLAST_ERR
     - W1C
     - ``cur_tlast`` out of place
   * - STATUS
     - 6
     - WIN_TUSER_ERR
     - W1C
     - ``win_tuser`` out of place
   * - STATUS
     - 7
     - CUR_TUSER_ERR
     - W1C
     - ``cur_tuser`` out of place
   * - FRAME_SIZE
     - 7:0
     - WIDTH_M1
     - RW
     - W - 1 (239 for UHD)
   * - FRAME_SIZE
     - 23:16
     - HEIGHT_M1
     - RW
     - H - 1 (134 for UHD)
   * - COHERENCE_WEIGHTSk
     - 8b+7:8b
     - Wc[4k+b]
     - RW
     - coherence weight, unit 1/64, reset 64 + 8(4k+b)
   * - MASKING_WEIGHTSk
     - 8b+7:8b
     - Wm[4k+b]
     - RW
     - masking weight, unit 1/64, reset 64 - 3(4k+b)
   * - FRAME_SCORE
     - 31:0
     - FRAME_SCORE
     - RO
     - sum of E over the last completed frame
   * - FRAME_COUNT
     - 31:0
     - FRAME_COUNT
     - RO
     - completed frames, wrapping at 2^32
   * - FRAME_CYCLES
     - 31:0
     - FRAME_CYCLES
     - RO
     - the number of core cycles from the frame's latch cycle up to the cycle
       in which its last record is produced, that cycle not counted. With no
       record waiting, the last record is first valid on ``rec_`` in the cycle
       after it is produced.
   * - ID
     - 31:16
     - ID
     - RO
     - 0x5651
   * - ID
     - 15:8
     - METAL_REVISION
     - RO
     - 0 at every all-layer release, set only by a metal-only change
       (Dravite-VQE plan, section ECO readiness)
   * - ID
     - 7:0
     - LANES
     - RO
     - the lane count

Every value of FRAME_SIZE is legal, so W and H run from 1 to 256.

METAL_REVISION tells software which metal revision of an all-layer release it
runs on. It is 0 in every all-layer release, where ID reads 0x565100nn, and a
metal-only change sets it to the number of its revision. Metal revision 1 of
the 50p block (release 1.4) reads 0x56510112, and metal revision 1 of the UHD
60p derivative (release 1.5) reads 0x56510115.

Access rules
~~~~~~~~~~~~

- Write address and write data may arrive in either order or together. The
  slave may hold ``axil_awready`` and ``axil_wready`` low while a write
  response is pending, and ``axil_arready`` low while read data is pending, so
  at most one write and one read are in progress. Reads and writes proceed
  independently.
- A write takes effect no earlier than the edge at which the later of its AW
  and W handshakes completes, and no later than the edge at which
  ``axil_bvalid`` rises. A read returns the register's value at the edge of its
  AR handshake.
- Byte strobes apply to every writable bit, including the W1C bits and START. A
  bit whose byte has its strobe low is left unchanged. A write with no strobe
  set changes nothing. It answers OKAY at a writable address and SLVERR at a
  read-only or unmapped one.
- A write to a RW register, to COMMAND or to STATUS answers OKAY. A write to
  FRAME_SCORE, FRAME_COUNT, FRAME_CYCLES or ID changes nothing and answers
  SLVERR. A write to STATUS ignores RUNNING and the reserved bits.
- A read of a mapped register answers OKAY, and COMMAND reads 0. A read of an
  unmapped address answers SLVERR with data 0, and a write there changes
  nothing and answers SLVERR.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A read and a write of one register: a read whose AR handshake completes at or
  before the edge of the write's later AW or W handshake returns the value
  before the write. A read whose AR handshake completes in or after the cycle in
  which ``axil_bvalid`` rises returns the new value. Between these the order is
  free.
- A write of START or ENABLE and a read of STATUS.RUNNING: the write takes
  effect at the edge at which ``axil_bvalid`` rises, and RUNNING follows it two
  core cycles later for START and one core cycle later for a write that sets or
  clears ENABLE. A read whose AR handshake completes at the next control edge
  therefore returns the new RUNNING after ENABLE but the old one after START.
  From the second control edge after ``axil_bvalid`` rises, a read returns the
  new value after either write. With ``axil_bready`` already high the B
  handshake completes at that next control edge, so a read issued after the B
  handshake always sees the new RUNNING, while a read whose AR handshake
  completes at the same edge as the B handshake of a START can still return
  RUNNING 0.
- A W1C write and a new event on the same STATUS bit at the same edge: the
  event wins and the bit stays set.
- START while the core is started, running or not: no effect.
- A register write in mid-frame: FRAME_SIZE and the weight tables take effect
  at the next frame's latch point, CTRL at once (section Frame control).
- A frame start in mid-frame: a framing error, and the core goes on (section
  Framing checks).
- Fill beats and search reads on one window bank, and current-block writes and
  search reads on the block buffer, never meet: the schedule gives each its own
  cycles (Dravite-VQE plan, section Search schedule).

Interrupt
~~~~~~~~~

``irq`` is a level output from a register. It is high in the control cycle
after (FRAME_DONE and FRAME_IRQ_EN) or (any error cause and ERROR_IRQ_EN) is
true, and falls in the control cycle after neither is true. Software clears it
by writing 1 to the causes or by clearing the enables.


Frame control
-------------

Start
~~~~~

After power-up and after every core reset the core is stopped, with
``win_tready`` and ``cur_tready`` low. Software positions the frame-fetch DMA
and the reconstruction loop at the start of the same frame, sets ENABLE and
writes START. The core then takes beats from both streams, and expects a frame
start on each of them. START and ENABLE may be written in either order, and the
core runs once both are set.

A START is honoured when its write takes effect at edge m+2 of the core reset
(section Resets) or later, that is at the end of the first cycle after the
reset. A START whose write takes effect while ``core_rst_n`` is still sampled
low is ignored, and for a write that takes effect at edge m or m+1 the outcome
is free.

Enable
~~~~~~

ENABLE = 0 stops the core at the next block boundary. No block starts its
searches, while the block in flight (from its first search cycle to its last
search cycle L) completes and its records leave. Setting ENABLE again resumes at
the same place, with no frame start expected.

The block in flight may still need its encoded strips, so both input readies
keep their usual behaviour until it has passed L. Let X be the later of the
edge at which the write clearing ENABLE takes effect and the edge that ends
cycle L of the block in flight (only the former when no block is in flight).
From the second core edge after X, no handshake completes on ``win_`` or
``cur_`` until ENABLE is set again.

A block whose first search cycle would begin at the edge where the clear takes
effect, or at the core edge before it, does not start. It is not in flight, so
it starts once ENABLE is set again, and the frame's records are those of a run
without the clear.

Latch point
~~~~~~~~~~~

The frame size and both weight tables are copied into the core at a frame's
latch point, the first source-search cycle of its first block. The frame uses
the values present in the registers during that cycle for all of its blocks.
A write to FRAME_SIZE, COHERENCE_WEIGHTS or MASKING_WEIGHTS in mid-frame
therefore takes effect at the next frame's latch point.

In port terms, a write that takes effect after the first record of frame f has
appeared on ``rec_`` and before the last ``cur_`` beat of frame f is taken
applies exactly from frame f+1 on. A write before the first START applies from
the first frame.

Frame end
~~~~~~~~~

When a frame's last record is produced, the core publishes FRAME_SCORE,
increments FRAME_COUNT, sets FRAME_CYCLES and sets STATUS.FRAME_DONE.
STATUS.FRAME_DONE is set at the first control edge after the cycle in which the
frame's last record is produced. The three registers show the frame's values no
later than FRAME_DONE is set. This can happen before the last record has left
``rec_`` when ``rec_tready`` is low.


Framing checks
--------------

The core counts beats on each stream from START and never realigns on
``tlast`` or ``tuser``. A framing error sets a sticky error cause in STATUS,
and the core goes on with its own count, so the results of a misaligned frame
are not meaningful. Software recovers with a core reset and START.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cause
     - Set when
   * - WIN_TLAST_ERR
     - a ``win_`` beat has ``win_tlast`` set but is not the 32nd beat of a
       strip, or is the 32nd beat with ``win_tlast`` clear
   * - CUR_TLAST_ERR
     - a ``cur_`` beat has ``cur_tlast`` set but is not the 16th beat of a
       block, or is the 16th beat with ``cur_tlast`` clear
   * - WIN_TUSER_ERR
     - at a block's search start, the first beat of its left source strip has
       ``win_tuser`` different from "the block is its frame's first block"
   * - CUR_TUSER_ERR
     - at a block's search start, the block's first ``cur_`` beat has
       ``cur_tuser`` different from "the block is its frame's first block"

- The frame's first block is found from the core's own count of blocks against
  the latched frame size. A ``tuser`` in mid-frame or a missing one is therefore
  an error, and the block is still treated by its place in the count.
- ``tuser`` is examined only on the beats named above and is ignored on every
  other beat.
- Each cause is set before STATUS.FRAME_DONE is set for the frame that the
  faulty beat belongs to.


Resets
------

Each reset pin is sampled as data by a two-flop synchronizer in its own domain,
so both the assertion and the release of a reset are clocked. Edges below are
rising edges of the domain's own clock.

- Let k be the first edge at which the pin is sampled low. A handshake of that
  domain can still complete at edge k+1. From edge k+2 on, no handshake of that
  domain completes.
- The domain's ready and valid outputs are low from just after edge k+1, and
  the registers of its domain (section Registers) are cleared at edge k+2.
- Let m be the first edge at which the pin is sampled high again. The reset
  ends just after edge m+1. The first cycle after the reset is the cycle
  between edges m+1 and m+2, and a handshake can complete at edge m+2.
- The reset is asserted at edges k+2 to m+1. The power-up registers are
  cleared at every control edge at which both resets are asserted.
- The pin must be sampled low at two edges at least, so that every register
  sees two reset edges.

The ready and valid outputs of the core domain are ``win_tready``,
``cur_tready`` and ``rec_tvalid``. Those of the control domain are
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid``.

Core reset alone
~~~~~~~~~~~~~~~~

- The core stops at once. A record that was valid and not taken is dropped,
  because ``rec_tvalid`` falls without a handshake, and the rate controller
  must treat a core reset as the end of the record stream.
- All core state is cleared: the strip and block counts, the record queue
  and its credits, the pipeline and the started state, and both buffers count
  as empty. FRAME_SCORE, FRAME_COUNT and FRAME_CYCLES read 0.
- The control and power-up registers keep their values and stay readable and
  writable.
  STATUS.RUNNING reads 0, and the other STATUS bits keep their values. A frame
  end or an error that the core was signalling at the reset may be lost.
- After the reset the core waits for START with both input readies low, so a
  beat offered in the first cycle after the reset is not taken.

Control reset alone
~~~~~~~~~~~~~~~~~~~

- A transaction whose response had not been taken is dropped without a
  response, and the master starts it again after the reset. A write whose AW
  and W handshakes had completed may already have taken effect (section Access
  rules).
- CTRL, COMMAND, STATUS and the AXI4-Lite state return to their reset values,
  and ``irq`` falls after edge k+2. FRAME_SIZE and both weight tables keep their
  values.
- ENABLE is now 0, so the core stops at its next block boundary (section
  Enable). It keeps its started state, its frame position, its shadow copies and
  FRAME_SCORE, FRAME_COUNT and FRAME_CYCLES. Setting ENABLE resumes at the same
  place. The next latch point takes the frame size and tables that were in force
  before the reset, or those that software writes after it.
- Core events during the reset do not reach STATUS.
- A transaction offered in the first cycle after the reset completes normally.
  A CTRL write that sets ENABLE, dropped by the reset and started again in that
  cycle, therefore resumes the core with the configuration that software set.

Power-up
~~~~~~~~

At power-up both pins must be held low, with both clocks running, until each
has been sampled low at two edges. Until then every output is unknown. Because
the pins are low together, both resets are asserted at one control edge at
least, which returns FRAME_SIZE and the weight tables to their reset values.
The two resets may be released in either order. From edge k+2 of each domain's
reset on, that domain's ready and valid outputs are never unknown, and neither is
``irq`` in the control domain. ``rec_tdata``, ``rec_tlast``, ``rec_tuser`` and
the AXI4-Lite response and data outputs may be unknown while their valid is
low.
