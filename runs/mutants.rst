mutants: testbench against the mutant draw
==========================================

We ran the sign-off mutant check (``signoff run signoff/dravite_vqe.toml --only
mutants -j 8``) on the RTL of ``9e272b5`` at 18 lanes, with the default draw. The
first run (mutants-before) used the committed testbench and SRAM models, the
second (mutants-after) the changes below. RTL and draw were the same in both.

The first run caught 24 of 30 mutants over all modules and 17 of 20 in control
logic::

  fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

Nine survived. We worked each one through the RTL to see whether any input
sequence at the ports shows it.

Changes
-------

- SRAM models. The kit's models of the 256-word macros drive unknown read data
  after an edge with ``ce_in`` low. Our models held the last word instead, so a
  unit that took read data one cycle late still got the right word. They now
  drive the inverse of the last word read after such an edge. This catches
  mutant 19 (row-above SRAM clock inverted, so the word is replaced at the next
  falling edge before the weighting unit takes it) and mutant 95 (upper-neighbour
  vector loaded in every cycle, so it holds the inverse word when the coherence
  distance is formed). The models were first checked to make sure that no unit
  takes read data outside the cycle after a read (the runs below).
- Block beats inside the searches. The workload run now checks that of three
  block beats in a row taken during a block's searches, the third comes at least
  16 cycles after the first, since a held beat waits for the bubble before the
  next pass. This catches mutant 97, which inserts a bubble in mid-pass
  whenever a beat is held, so beats came every two cycles.
- Fill waits. No run reached the wait between a block's source and encoded
  searches (the uncovered ``WAIT_ENC`` lines of the scheduler). Run small now
  repeats its first frame with the fill paused before every block's right
  encoded strip, for 340 to 545 cycles.
- Reset sweep. Run core_reset now also resets the core for two cycles at each of
  40 offsets, from 28 cycles before the block record of a 1x1 frame to 11 after
  it, and runs the frame again after each reset. At 28 offsets no record of the
  frame was out yet, at 3 the block record was, and at 9 both were.
- Stream gaps. Verilator 5.046 dropped the copy-out of the gap count, an inout
  argument naming a module variable, so no window or block gap outlasted the
  cycle in which it was drawn. The longest window gap in the stalls runs was 9
  and 6 cycles, against gaps of up to 12 and long gaps of 300 to 800 cycles
  intended. The masters now pass copies and write them back, and the longest
  window gaps are 779 and 664 cycles.

The fill waits, the reset sweep and the gap fix catch no further mutant of this
draw.

Results
-------

The bench and coverage figures come from ``--only bench,coverage`` runs on the
same RTL. The first coverage run had the new SRAM models and the spacing check
but the old stimulus.

================================  ==================  ==================
Figure                            before              after
================================  ==================  ==================
caught, all modules               24 of 30 (80.0%)    25 of 30 (83.3%)
caught, control logic             17 of 20 (85%)      19 of 20 (95%)
line coverage                     99.566% (917/921)   99.891% (920/921)
branch coverage                   97.416% (377/387)   98.966% (383/387)
simulator time, ten runs          2.9 s               3.5 s
================================  ==================  ==================

::

  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  ... control logic passes at 95% (19 of 20)

Remaining survivors
-------------------

None of the six changes a port under any legal input. The proof did not settle
them in its time, and the rule that sets aside idle RAM pins did not pick up the
first three.

- 0, ``vqe_window_buffer.sv:39``: bank S0 is also read during encoded searches.
  The address mux gives a fill write priority, so a source fill write in such a
  cycle still writes its word, and the extra reads only change the read data of
  a bank whose read register is clocked in the cycle after a source read alone.
- 11, ``vqe_block_buffer.sv:26``, and 111, ``vqe_window_buffer.sv:43``: the
  block buffer and bank E0 are read in every cycle without a write. Their read
  registers are clocked only in the cycle after a real read, so the extra reads
  reach nothing.
- 4 and 30, ``vqe_sad_lane.sv:70``: the reset values of ``active`` (1) and
  ``tap`` (2) in lanes 4 and 7. Both are loaded one cycle before the first row
  of every pass, with the lane clock open. After a reset the row valid flags are
  clear and the first row comes with a pass load, so the reset values are never
  used. A lane with tap 2 and ``active`` at 0 takes no row either.
- 29, ``vqe_pooling.sv:77``: ``sum_valid`` loses its reset. It copies
  ``read_valid``, which is reset, and the pooling clock gate is forced open
  during reset, so it is 0 after the second reset edge. The reset pin must be
  sampled low at two edges at least, so only a shorter reset than allowed would
  show it.

With five survivors that no test at the ports can reach, this draw allowed at
most 25 of 30 over all modules, one short of the bar.

Access counts
-------------

The plan now states how often each SRAM is enabled: a window bank once in each
search cycle of its own frame type and once for each fill beat written to it,
the block buffer 32P + 16 times a block, and no SRAM while the engine is idle.
The SRAM models count their enabled edges and writes in a package that the
testbench reads, and the workload, stall and small runs compare the counts with
the schedule (36,544 or 36,512 for each bank and 67,200 for the block buffer in
the workload run at 18 lanes). The idle run checks that no SRAM is enabled from
START to the end of the idle period, and in 1,000 cycles after the last record
of its 1x1 frame. The checks read the models and never the design, so they hold
on netlists too.

Each was seen to fail on a mutated copy of the RTL built outside the repository:

==========================================  ============================================
Mutant                                      First failing line
==========================================  ============================================
bank S0 also read in encoded searches       ``window bank ...u_bank_s0.u_sram enabled
                                            69982 times with 1984 writes over 120
                                            blocks, expected one of S0 36544 ...``
bank E0 enabled in every cycle              ``from START to the end of the idle period:
                                            fakeram_256x128 ...u_bank_e0.u_sram enabled
                                            in 22231 cycles``
block buffer enabled in every cycle         ``block buffer ... enabled 71342 times with
                                            1920 writes over 120 blocks, expected 67200
                                            with 1920 writes``
==========================================  ============================================

Mutants 0, 11 and 111 are now caught, and the check passes: 26 of 30 over all
modules (86.7%) and 20 of 20 in control logic. The ten runs take 4.8 s of
simulator time, and coverage is unchanged. In the full sign-off run signoff-03
the remaining survivors are 4, 29 and 30, the reset values above, which no legal
input sequence shows. A further survivor in one draw, the test enable of lane
2's clock gate stuck at 1, only keeps that lane's clock running. Sign-off
simulates the clock-gate cell from the kit's library rather than from the
project's model, so no count of gated edges can be made in its runs.

Uncovered
---------

- ``vqe_sad_lane.sv:84`` (tap 2): no pass spans three window rows at 18 lanes.
  The 24-lane build reaches it, but sign-off runs the default.
- ``vqe_scheduler.sv:215`` and ``:223`` (a bubble at a block start or after the
  wait for encoded strips): outside a search a held beat is written in the next
  cycle, so no beat is still held when a search starts.
- ``vqe_axil_regs.sv:163`` (neither reset nor write): the configuration
  registers are clocked only during a write or a reset.

With the final testbench the gate-level check passed its 20 runs on the
synthesized and routed netlists (544 s), and the ten runs passed in the
four-state simulator at 24 lanes and in Verilator at 17, 18 and 24 lanes.

Not checked: the remaining survivors are equivalent by the reasoning above, not
by a proof. The tile and row-above buffers are held to the quiet check in idle
only, not to exact counts.
