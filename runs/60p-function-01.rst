60p-function-01: the derivative's function at 21 lanes
======================================================

The RTL of the 50p block was run at 21 lanes, unchanged, with the targets of
commit 704dc6d (the 21-lane function points and the derivative's proof list were
run from the working tree just before that commit). No RTL file changed for the
derivative.

Sign-off's function checks
--------------------------

``make signoff-function VARIANT=60p`` runs the sign-off command on the lock, the
design description, the locked testbench, coverage and the mutants, with the
derivative's configuration (four jobs, commit b4443bf)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        14 of 14 items passed, 164 s
  PASS  coverage     3 of 3 items passed, 166 s
  PASS  mutants      2 of 2 items passed, 698 s
  figures: bench_cycles_per_block=498 ... bench_record_latency_cycles=14

The testbench reads the lane count from ID (0x56510015) and prints
``LANES 21, 480 search cycles per block``. All ten runs pass.

==========================  ==============  ==============
Figure                      18 lanes        21 lanes
==========================  ==============  ==============
cycles per block            594             498 (limit 533)
record latency, worst       14              14 (limit 16)
lines covered               99.9%           100% (923 of 923)
branches covered            99.0%           99.2% (385 of 388)
mutants, all                26 of 30        28 of 30
mutants, control            19 of 20        19 of 20
==========================  ==============  ==============

The survivors at 21 lanes are 29 (the pooling unit's reset), 30 (a lane's tap
reset value) and control mutant 95 (the row-above read flag), the same three as
at 18 lanes apart from mutant 4, which the 21-lane bench catches. The draw set
the lane gate's test-enable mutant (15 in the draw, 13 in the proofs) aside by
its rule. No new survivor came up.

Proofs and the SRAM read check
------------------------------

``make mutant-proofs VARIANT=60p`` proves the lane harnesses at 21 lanes::

  mutant 4: proved
  mutant 4-rows: proved
  mutant 13-context: NOT PROVED (build/60p/mutants/13-context/proof.log)
  mutant 29: proved
  mutant 30: proved

The context half of mutant 13's proof, which closes in about 3 minutes at 18
lanes, gave no answer within its 30 minutes at 21 lanes. That mutant is set
aside by sign-off's rule at 21 lanes and at 18 its lane half is also undecided,
so the derivative's list of proofs is 4, 4-rows, 29 and 30, and the step prints
13 and 13-context as undecided. ``make mutant-controls VARIANT=60p`` found a
counterexample for each of the five controls. ``make sram-read-check
VARIANT=60p`` passes all ten runs with every SRAM's takes checked, and control
mutant 95 stays caught there only.

Other lane counts and directed runs
-----------------------------------

``make sim-lanes17 sim-lanes18 sim-lanes21 sim-lanes24`` ran the locked
testbench at each count: 40 of 40 runs pass, with 562, 594, 498 and 466
cycles per block in the workload run at 17, 18, 21 and 24 lanes, and a record
latency of 13 cycles at 17 lanes and 14 at the others. ``make function-points``
adds the 21-lane points:

::

  FAIL enable-edge LANES 21, ENABLE cleared by a write: 1057 trials, 3 with the clear on the edge ending a start cycle, ... 3 violations
  PASS running LANES=21: START 2 core cycles, read from +2 control edges; ENABLE set 1 core cycle, ...
  INFO rate LANES=21 width 1: 546 cycles per block (height 60, frames 2, 120 blocks)
  INFO rate LANES=21 width 2: 522 cycles per block (height 30, frames 2, 120 blocks)
  INFO rate LANES=21 width 240: 497 cycles per block (height 1, frames 1, 240 blocks)
  PASS rate LANES=21: narrowest width 2 at 522 cycles per block, width 1 at 546, limit 533

Defect FR-1 is reachable at 21 lanes as at 17, 18 and 24, and the derivative's
rate meets 533 from frames two blocks wide. ``make uhd-frame VARIANT=60p`` ran
the all-extreme and the motion UHD frames at 21 lanes: 497.20 cycles per block
over the whole frame, every check passing, 133 s.

Not run
-------

The directed runs of the ENABLE clear by a control reset and the planted runs
of ``make function-points-test`` were run at 18 lanes only.
