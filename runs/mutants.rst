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

Not checked: the tile and row-above buffers are held to the quiet check in idle
only, not to exact counts.

Proofs of the remaining survivors
---------------------------------

Three mutants of the sign-off draw still survive the testbench. Each changes
one reset value at 18 lanes:

============  ==========================  ==========================================
Mutant        Place                       Change
============  ==========================  ==========================================
4             ``vqe_sad_lane.sv:70``      ``active`` of lane 4 resets to 1
30            ``vqe_sad_lane.sv:70``      ``tap`` of lane 7 resets to 2
29            ``vqe_pooling.sv:77``       ``sum_valid`` has no reset
============  ==========================  ==========================================

We looked for a legal port sequence that shows one of them and found none, so
no test was added. A core reset clears the aligner's row flags and the
scheduler's read ages at its first edge, and the first row after it always
comes with a pass load, whether the reset falls in mid-pass, lasts exactly the
two edges allowed or is followed at once by START. A control reset alone
leaves the core domain untouched. With a legal reset, ``sum_valid`` is 0
after the second reset edge.

We therefore proved each mutant equal to the RTL by sequential equivalence
from reset. Each proof compares the original module with a copy that has the
mutant's patch from ``tests/mutants/``:

- Both copies start from one arbitrary power-up state. Up to two edges with
  any reset value follow, as the synchronizer's own power-up state gives them,
  then the two reset edges of the shortest legal reset. Every later reset
  lasts two edges at least.
- All other inputs are free in every cycle.
- A gated module sees only its enabled edges, and every reset edge is enabled
  because the gates are forced open during reset. A closed gate only repeats a
  state, so a model clocked at every edge covers every gating pattern.
- The proofs run in SymbiYosys with Yosys's ``read_slang``, by k-induction
  with Yices. Helper assertions, proved along with the outputs, make the
  induction close.

Mutant 30 is proved at lane level with every input free. Lane 7 takes no row
while ``active`` is 0, and the pass load that sets ``active`` also sets
``tap``, so the differing tap never reaches ``sad``. Both lane proofs compare
``sad`` from power-up on, which covers every cycle after the reset.

Mutant 4 needs the lane's context. The lane proof assumes that after a reset
a lane gets no row before a pass load. A second proof shows this on the
scheduler, the aligner, the reset synchronizer and the aligner's and lane 4's
clock gates, with clocks as signals and every other input free (PDR). It uses
the project's model of the gate cell, and repeats the two enable flops and
gate connections of the top level.

Mutant 29 is proved on the pooling unit with the tile SRAM cut out. Both
copies read the same free word, which holds as long as their SRAM pins agree.
Compared in every cycle, the proof fails in the first cycle after the reset,
because the mutant loads ``tile_sum``, ``tile_rec_last`` and the other tile
registers at the second reset edge::

  failed assertion pooling_reset_proof._witness_.check_278 at pooling_reset_proof.sv:130.7-130.59 step 2

Those registers reach no port. The record queue takes ``tile_rec`` and
``tile_rec_last`` only with ``tile_rec_valid``, and the SRAM ignores the
address without ``ce`` and the data without ``we``. The proof compares them
under those conditions, and ``tile_rec_valid``, ``frame_done``,
``frame_score`` and ``ce`` in every cycle.

Results
-------

The proofs run with ``make mutant-proofs`` and the controls with
``make mutant-controls``, each in ``build/mutants/NAME``. The lane proofs
close by induction at depth 4 and the pooling proof at depth 6.

==============  ===================================  ========  ========
Proof           Scope                                Result    Time
==============  ===================================  ========  ========
4               lane 4 and its mutant, rows only     pass      65 s
                after a pass load
4-rows          rows only after a pass load:         pass      2 s
                scheduler, aligner, synchronizer,
                gates
29              pooling unit and its mutant, SRAM    pass      2 s
                cut out
30              lane 7 and its mutant                pass      71 s
==============  ===================================  ========  ========

The four took 2 min 23 s together, with at most two processes at a time, and
2 min 46 s in a later run beside a sign-off run::

  SBY 18:08:58 [proof] summary: successful proof by k-induction.
  mutant 4: proved
  SBY 18:09:01 [proof] summary: engine_0 (abc pdr) returned PASS
  mutant 4-rows: proved
  SBY 18:09:04 [proof] summary: successful proof by k-induction.
  mutant 29: proved
  SBY 18:10:15 [proof] summary: successful proof by k-induction.
  mutant 30: proved

Each harness was seen to fail on a mutant that changes its outputs. The three
controls took 13 s together (16 s in the later run):

====================  =====================================  ==========================
Control               Change                                 First failing assertion
====================  =====================================  ==========================
lane-control          ``valid_a`` of lane 7 resets to 1      helper, ``valid_a`` equal,
                                                             step 1
pooling-control       ``tile_rec_valid`` resets to 1         output ``tile_rec_valid``,
                                                             step 2
rows-control          the aligner's row flags reset to 1     no row before a pass load,
                                                             step 3
====================  =====================================  ==========================

::

  SBY 18:10:24 [proof] summary:   failed assertion lane_reset_proof._witness_.check_704 at lane_reset_proof.sv:153.5-153.49 step 1
  control lane-control: counterexample found
  SBY 18:10:26 [proof] summary:   failed assertion pooling_reset_proof._witness_.check_273 at pooling_reset_proof.sv:128.7-128.61 step 2
  control pooling-control: counterexample found
  SBY 18:10:28 [proof] summary:   failed assertion lane_rows_proof._witness_.check_677 at lane_rows_proof.sv:220.5-220.31 step 3
  control rows-control: counterexample found

With its helpers taken out, the lane control fails on ``sad`` itself at step 3.

The equivalence checker's reset mode was tried first. On lane 7 (mutant 30)
it gave no answer in 300 s (exit 2), and on the pooling unit (mutant 29) it
found ``tile_rec`` different, since it compares every output in every cycle.
It has no way to hold later resets to two edges or to assume the lane's rows,
so the open prover stands in for it here. ``tools/logs`` has its lines.

Not shown
---------

- The proofs are at 18 lanes, for lanes 4 and 7 as drawn.
- That a gated model is covered by one clocked at every edge is argued above,
  not proved by the tool.
- The conditions on ``tile_rec``, ``tile_rec_last`` and the SRAM pins of
  mutant 29 come from reading the record queue and the SRAM model, not from a
  proof that includes them.
- The rows proof has no assumption, and its control shows that the lane clock
  and the row flags reach the assertion. A cover of a row after a pass load
  needs about 230 steps with the clock as a signal, and the cover run was
  stopped at step 58 after 3 min. A simulation of the same model, with both
  streams always valid and a 1x1 frame, reached such a row at cycle 113. That
  simulation is not part of the targets.
- Sign-off still counts the three as survivors, because its own proof starts
  from zeros with the reset free and has a time limit of about a minute.

Mutant 13, the test enable of lane 2's clock gate
--------------------------------------------------

Sign-off run signoff-06 drew one more survivor at 18 lanes:

============  ==========================  ==========================================
Mutant        Place                       Change
============  ==========================  ==========================================
13            ``vqe_clock_gate.sv:9``     ``SE`` of lane 2's gate cell held at 1
============  ==========================  ==========================================

Lane 2's gated clock then runs at every ``core_clk`` edge. Sign-off sets aside
a mutant that shows only when a gate's test pin rises, but its analysis did not
finish this time, so the mutant stays a survivor.

We looked for a legal port sequence that shows it and found none, so no test
was added. A lane gate passes the edges four to eight cycles after each
window-row read (``read_age[2]`` to ``read_age[6]``, registered once more
beside the gate). A row read in cycle m reaches the lane
as a row at m+4, and its last register, ``sad``, takes it at the edge m+8,
which is the last edge the gate opens for it. While the gate is closed the
lane is offered no row and no pass load, and its row flags (``row_take``,
``valid_a``, ``valid_b``) are all 0. An extra edge then only moves zeros along
the flags and loads pixel, difference and tree registers that nothing reads
without a flag. ``sad`` holds. The lane clock reaches no port, and the
testbench reads only ports and the SRAM models, so the mutant changes
only the lane's clock activity (idle power).

The two copies do differ in ``sad`` after a reset, because ``sad`` has no
reset and the mutated lane may take edges before the first reset that the
drawn one does not. The best match uses ``lane_sad`` only in the cycle after
``pass_capture``, and lane 2 is active in pass 0, so the first capture after a
reset comes after the lane has loaded ``sad``.

Proofs
------

The argument is split as it was for mutant 4:

- The lane proof (``tests/mutants/lane_gate_proof.sv``) compares lane 2 on its
  gate as drawn with a copy on the gate with ``mutant_13.patch`` applied
  (``SE`` tied to 1), both fed from the same free inputs. The gate enable
  (``lane_clock_enable``), ``scan_en`` and the reset are free. Each copy powers
  up in a state of its own. The proof assumes that while the enable and the
  reset are low, ``row_valid`` and ``pass_load`` are 0 and ``row_valid`` was 0
  at the last three edges since the reset. It asserts that ``sad`` is equal
  once the drawn lane has loaded a pass's first row since the reset.
- The context proof (``tests/mutants/lane_gate_context_proof.sv``) shows that
  assumption on the scheduler, the aligner, the reset synchronizer, the
  aligner's and lane 2's gates and lane 2 itself, with the same reset model
  as the rows proof and every other input free. It also shows that every
  ``pass_capture`` after a reset comes after lane 2 has loaded its sum.
- Both run with clocks as signals and the project's model of the gate cell,
  the lane proof by k-induction with Yices and the context by PDR.

==================  ==========================================  ==========  ========
Proof               Scope                                       Result      Time
==================  ==========================================  ==========  ========
13-context          scheduler, aligner, synchronizer, gates,    pass        3 min 18 s
                    lane 2: rows only while the gate is open,
                    capture only after a load
13                  lane 2 on the drawn and the mutated gate    no answer   16 min 43 s,
                                                                            stopped
==================  ==========================================  ==========  ========

::

  SBY 19:48:53 [proof] summary: engine_0 (abc pdr) returned PASS
  SBY 19:48:53 [proof] DONE (PASS, rc=0)
  SBY 19:49:08 [proof] engine_0.basecase: Status returned by engine for basecase: pass
  SBY 19:54:17 [proof] engine_0.induction: ##   0:05:09  Trying induction in step 1..
  SBY 20:04:17 [proof] engine_0.induction: ##   0:15:09  waiting for solver (10 minutes)

The context proof took 6 min in a later run of ``make mutant-proofs``, which
now runs it with the four proofs above (8.5 min in all). The lane proof's base
case passed at depth 4 in 3 s. Its induction had not
closed at three steps after 5 min and was still in the solver at four steps
when it was stopped, so mutant 13 is not proved.

Each harness was seen to fail on a mutant that a port sees:

=====================  =======================================  ==========================
Control                Change                                   First failing assertion
=====================  =======================================  ==========================
lane-gate-control      ``ENA`` of lane 2's gate held at 0, so   helper, ``first_b`` equal,
                       the lane runs only in scan shift         step 1
gate-context-control   the aligner's row flags reset to 1       no row while the gate is
                       (the rows control's patch)               closed, step 1
=====================  =======================================  ==========================

::

  SBY 19:49:03 [proof] summary:   failed assertion lane_gate_proof._witness_.check_583 at lane_gate_proof.sv:138.7-138.51 step 1
  SBY 19:49:03 [proof] DONE (FAIL, rc=2)
  SBY 19:45:33 [proof] summary:   failed assertion lane_gate_context_proof._witness_.check_935 at lane_gate_context_proof.sv:259.7-259.40 step 1
  SBY 19:45:33 [proof] DONE (FAIL, rc=2)

The controls took 8 s and 3 s.

What was tried first
--------------------

- One proof of both copies of lane 2 in the scheduler and aligner context, by
  PDR, gave no answer in 20 min and was stopped.
- The lane proof by PDR gave no answer in 20 min (timeout). By k-induction at
  depth 8 its base case spent over 5 min on step 6 and the run was stopped.
- A context control that closes the lane gates one edge early in the scheduler
  (``lane_clock_next`` without ``read_age[6]``) needs a whole block fill and
  pass before it fails. PDR found no counterexample in 30 min (timeout), so
  the control was replaced by the rows control's patch.
- The first run of that replacement found its counterexample, but SymbiYosys
  could not replay it on the scheduler's tag arrays (``cycle_age``, indexed
  from 1), and ended in ERROR. The context proofs now map memories to flops.

Not shown
---------

- Mutant 13 is not proved and stays a survivor. Only the context half of the
  argument is proved. ``make mutant-proofs`` runs the context half and leaves
  the lane half out, and ``make mutant-proof-13`` runs the lane half alone.
- Sign-off's own analysis set the same mutant aside in signoff-07 (run record
  signoff-06) and drew another, so whether it counts as a survivor depends on
  the run.
- The proofs are at 18 lanes, for lane 2 as drawn.
- The context proof ties the pixel words to 0, because no assertion depends
  on them. The lane proof takes them free.
- That the best match uses ``lane_sad`` only in the cycle after
  ``pass_capture`` comes from reading it, not from a proof that includes it.
- No cover shows that a capture is reached in the context proof. The sustained
  testbench run reaches one in every pass.
- The mutant raises idle clock activity in lane 2, which only the idle power
  figure would see.

With the SRAM clock gates (signoff-09)
--------------------------------------

signoff-09 drew the same 54 mutants on the RTL with a clock gate in every SRAM
wrapper. The draw names mutants by net, and the old mutant 13 is now number 15,
named after another alias of ``scan_en``. Over all modules 26 of 30 were caught,
with survivors 4, 15, 29 and 30 as before, so ``make mutant-proofs`` covers them
as above (its pooling harness takes the unit's three new ports). In control logic
19 of 20 were caught.

The new survivor is control mutant 95, which loads ``up_y`` in the weighting
unit at every edge instead of only when ``up_read_pending`` is high. Release 1.0's
SRAM models caught it, because an edge with ``ce_in`` low made the row-above
macro's output the inverse of the last word read. With the macro's clock gated
that output holds from the read until the next access, which is the block's own
write at the same address, and a write puts the old word, the word that was read,
on the output. ``up_y`` then changes outside a take only in blocks without an
upper neighbour, where it is not used. We found no port sequence that shows it,
and it is not proved equivalent. The SRAM read check's stray-load rule fails it
(``make sram-read-check-test``, case row-above-every-edge, 13 stray loads in
``test=small``), so it has a test, but that check reaches inside the design and
is not part of sign-off's bench, where the mutant counts as a survivor (run record
sram-gates-function).
