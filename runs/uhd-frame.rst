uhd-frame: whole UHD frames at 18 lanes
=======================================

We ran two whole UHD frames of 240 x 135 blocks back to back through the RTL of
9c1d72a at the built 18 lanes, with the core clock at 0.9091 ns. The first frame is
all extreme and the second has planted motion (Testbench, section UHD frame
testbench). The streams were always valid and ``rec_tready`` was always
high. The run took 38,440,195 core cycles, and every check passed on both frames.
The command was::

  make uhd-frame

The records are checked against rules that follow from the content, not against
the reference model. These rules are raster order and coordinates, the planted
vectors and the masking index, the coherence index recomputed from each record and
its neighbours' records, tile sums, counts and fields, ``rec_tlast`` on the frame's
last tile record only, and FRAME_SCORE read over AXI4-Lite after the last record.

Results
-------

The log gave these lines for the extreme frame::

  extreme frame: full tiles 1980 with 31680 blocks and sum 2076148800, bottom tiles 60 with 720 blocks and sum 47185200
  PASS extreme block error: 32400 block errors saturated at 65535
  PASS extreme frame score: FRAME_SCORE 2123334000 equals the sum of the block errors
  FIGURE extreme cycles_per_block 594

Every full tile sums to 16 x 65,535 = 1,048,560 and every bottom tile, three block
rows high, to 12 x 65,535 = 786,420. FRAME_SCORE is 32,400 x 65,535, which is
about half of the 32-bit range.

=============================  ===============  ===============
Figure                         extreme          motion
=============================  ===============  ===============
block records                  32,400           32,400
tile records                   2,040            2,040
full tiles (16 blocks)         1,980            1,980
bottom tiles (12 blocks)       60               60
FRAME_SCORE                    2,123,334,000    486,143,545
saturated block errors         32,400           0
cycles per block               594              594
cycles per block, exact        593.20           593.20
FRAME_CYCLES                   19,219,764       19,219,719
FRAME_CYCLES per block         593.20           593.20
=============================  ===============  ===============

In the motion frame all 16 coherence index values occurred (7,675 blocks at 0 and
238 at 15), the masking index ran from 0 to 8, and the source vector changed from
one block to the next 15,903 times along the rows.

Cycles per block is measured as in the workload run of the testbench. It is the
spacing of the first valid cycles of the frame's first and last block records,
divided by the block count less one and rounded up. FRAME_CYCLES, from the frame's
latch cycle to its last record, gives the same 593.20 per block. The
specification's cycle model gives 592 per block in steady state and 48 more at each
row start, or 592.2 on average, so the RTL adds about one cycle per block. The
requirement is at most 640. A frame takes 19.22 M cycles, or 17.47 ms at 1.1 GHz,
against the 20 ms of a 50p frame.

Run time
--------

The whole run took 96 s of wall time under ``make uhd-frame`` with four simulator
threads and the machine's load average near 2. The machine is shared with layout
runs, so the time varies. An earlier run took 117 s at a load near 3, and the same
two frames in the other order took 76 s on a quieter machine. On twelve block rows (1.7 M cycles) one thread took
6.2 s, and two or four threads took 5.0 s, so more threads gain little.

Planted faults
--------------

``make uhd-frame-test`` ran three block rows of the motion frame once clean and
once for each planted record fault, in 8 s in all. The clean run passed with no
record changed, and each fault was caught with its expected line:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Case
     - Change as the checker sees it
     - Line that the target requires
   * - column
     - column of block (5, 2) one too high
     - ``order: motion frame block record 485: column 6 row 2, expected column 5 row 2``
   * - coherence
     - bit 0 of the coherence index of block (5, 2) inverted
     - ``coherence: motion frame block (5, 2): coherence index 1, expected 0``
   * - error
     - bit 0 of the block error of block (5, 2) inverted
     - ``frame score: motion frame: FRAME_SCORE reads 10487953, the block records sum
       to 10487952``, after the tile check failed on tile (1, 0)
   * - tile
     - sum of tile (1, 0) one too high
     - ``tile records: motion frame tile (1, 0): sum 176048, the block records give
       176047``
   * - tlast
     - ``rec_tlast`` set on the tile record of tile (0, 0)
     - ``tlast: motion frame tile (0, 0): rec_tlast 1, expected 0``

The same faults also fail ``make uhd-frame`` with a non-zero exit, for example
with ``UHD_OPTIONS="+define+VQE_UHD_PLANTED_FAULT +plant=tlast +rows=3"``.

Not checked
-----------

- The bench uses no reference model, so the block errors of the motion frame are
  not compared with expected values. They are checked only through the tile sums
  and FRAME_SCORE, which must agree with them. The structural error and both
  weights of a single block are left to the testbench's own cases.
- The motion frame has no saturated block error, so a tile that mixes saturated
  and unsaturated blocks is not seen at UHD size.
- The masking index of the motion frame rests on the source SAD being 0 at the
  planted vector, which the content guarantees.
- No stalls, resets or register writes in mid-frame. The record latency is not
  measured here. The testbench's own runs cover these.
- Only 18 lanes, and only the RTL. No netlist was simulated.
- The rule that a neighbour outside the frame is absent is checked at the frame
  boundary only in part. Row 0 of the motion frame follows a frame whose vectors
  are all (-8, -8). Taken as upper neighbours they would change the coherence
  index of 30 of the 240 blocks of row 0, and none changed. The extreme frame
  follows reset, and with all its vectors equal a stale neighbour could not show
  there.
