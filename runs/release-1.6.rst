release-1.6: both builds in all layers
======================================

Release 1.6 is route-17 for the 50p block and 60p-route-03 for the UHD 60p
derivative (run record route-17). Both release runs started from clean checkouts
of commit 094c78d (tag ``v1.6``) at the same time, on one machine with 15 cores,
and each went on to the hand-off in the same checkout once sign-off had ended.

==============  ========  ==========================================================  ==============================
Run             Commit    Command                                                     Result
==============  ========  ==========================================================  ==============================
signoff-19      194379a   ``signoff run signoff/dravite_vqe.toml --record``           SIGNOFF PASS (28 passed)
60p-signoff-05  194379a   ``signoff run signoff/dravite_vqe_60p.toml --record``       SIGNOFF PASS (28 passed)
signoff-20      094c78d   ``make signoff SIGNOFF_FLAGS=--release``                    SIGNOFF PASS (29 passed),
                                                                                      0 of 14 steps failed, 47 min
60p-signoff-06  094c78d   ``make signoff VARIANT=60p SIGNOFF_FLAGS=--release``        SIGNOFF PASS (29 passed),
                                                                                      0 of 14 steps failed, 49 min
handoff-09      094c78d   ``make handoff handoff-readback``, both check tests         all PASS, 26 min
60p-handoff-03  094c78d   the same with ``VARIANT=60p``                               all PASS, 29 min
==============  ========  ==========================================================  ==============================

The records ran on the working tree that is commit 194379a; commit 094c78d adds
their figures to runs/signoff.csv. Each release run built its layout again with
the DEF of the recorded run (``60c8a03b...43e0830a`` and
``c4decd2e...3302e3bd9``) and compared the figures with the record. The last
lines::

  SIGNOFF PASS dravite_vqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 14 steps failed
  SIGNOFF PASS dravite_vqe_60p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 14 steps failed

Every step passed in both: signoff-full, clock-report, transition-report,
idle-power-report, layout-checks, scan-shift-sim, xcheck-sim, hold-classes,
mutant-proofs, sram-read-check, pins-check, eco-compare, uhd-frame and
function-points. The ECO stage's views read sign-off's slack within 0.001 ps on
the 20 worst ends of each mode. At 21 lanes the mutant proofs print mutant 13
and the context half of its proof as undecided, as in release 1.3; that mutant
is set aside by sign-off there.

Hand-off
--------

Each hand-off wrote the views with SHA256SUMS, found the committed clock
reference equal to the one made from the views (``PASS clock reference:
constraints/clock_reference.tcl``, and ``clock_reference_60p.tcl``), passed the
pin check, the six SDC checks, the abstract read-back and the timing read-back
at SS, TT and FF, and each check test failed where it must (the last
``handoff_readback: FAIL`` of each log is the test's top without the block's
derates). The read-back is within these ranges of flat timing, in ps:

============  ==============  ==============  ==============
Build         SS              TT              FF
============  ==============  ==============  ==============
50p           -2.3 to +1.5    -0.3 to +1.5    -0.3 to +1.2
60p           -2.3 to +1.4    -0.2 to +1.4    -0.3 to +1.1
============  ==============  ==============  ==============

Every view equals the one that handoff-08 and 60p-handoff-02 wrote from the
working tree, except the GDS, whose date fields differ, and so SHA256SUMS.

The abstracts were compared with those of route-16 and 60p-route-02, rebuilt
from a checkout of commit 0b8e1b2 (DEF ``195f3149...5b1e2df`` and
``8f4df52c...9d0328``, as released), with ``scripts/lef_compare.py``::

  route-17 against route-16:          lef_compare: 0 differences
  60p-route-03 against 60p-route-02:  lef_compare: 0 differences

Not run or not read
-------------------

- ``make handoff-compare`` was not run: the earlier hand-offs' clock arrival
  files were not rebuilt, only their abstracts. The clock arrivals of the new
  views are in the integration notes.
- The figures in the README come from the recorded runs and from the reports of
  the working tree's build (run record route-17). The release runs gave the same
  sign-off figures, and the same clock, transition, idle-power, layout-check
  and hold-class report lines, as those (compared line by line); their other
  reports were read for their verdicts only.
