release-1.3: the UHD 60p derivative signed off from a clean checkout
====================================================================

60p-signoff-03 is ``make signoff VARIANT=60p SIGNOFF_FLAGS=--release`` from a
clean checkout of commit adabd92, with an empty build folder, on a machine shared
with the hand-off run 60p-handoff-01. It rebuilt the derivative from synthesis to
GDS, gave the same DEF as 60p-route-02 (``8f4df52c...9d0328``) and ran its
thirteen steps in 108 minutes::

  === signoff-full: PASS
  === clock-report: PASS
  === transition-report: PASS
  === idle-power-report: PASS
  === layout-checks: PASS
  === scan-shift-sim: PASS
  === xcheck-sim: PASS
  === hold-classes: PASS
  === mutant-proofs: PASS
  === sram-read-check: PASS
  === pins-check: PASS
  === eco-compare: PASS
  === uhd-frame: PASS
  SIGNOFF PASS dravite_vqe_60p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 13 steps failed

The record check compared the run with the figures of 60p-signoff-02 and passed
(21 of 21 items). The ECO views agree with sign-off to 0.001 ps at most on the 20
worst setup ends at SS and hold ends at FF of each mode. The mutant proofs at 21
lanes are 4, 4-rows, 29 and 30, all proved, and the step prints mutants 13 and
13-context as undecided (run record 60p-function-01). The UHD frame ran at 21
lanes at 497.2 cycles per block.

The 50p block was not signed off again, since no change reaches its layout.
Clean ``make final`` builds of commit f879f0d, after the last change to a shared
flow script, and of commit 299468c gave route-16's DEF byte for byte.
CI (``.ci/run``, run ci19) passed from a clean checkout of adabd92 in 945 s.
