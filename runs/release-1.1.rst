release-1.1: the release run from a clean checkout
===================================================

Release 1.1 was judged on commit e9dce7e, the last commit that changes anything
that a build reads. The commits after it, up to the one tagged ``v1.1``, change
only documents, records, pictures, tools/README.rst and README.md.

A first release run, signoff-10, started from a fresh clone of efabd5a (route-13)
and was stopped during its sign-off step when route-13's moved pins were found (run
record route-14). It gave no verdict and nothing of it is used.

signoff-12 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
e9dce7e. It emptied the build folder, rebuilt every stage to GDS with the ECO
stage, ran the sign-off command in full under the release bars (nothing may be
open; signoff/pending is empty) and then the project's nine steps. It took
DURATION, with a CI run from another clean checkout sharing the machine::

VERDICT

ROUTEDDEF

Figures against the README
--------------------------

Every figure of the README's table of targets, read from signoff-10's report and
the logs of its steps:

=======================================  ======================  ==========
Figure                                   README                  signoff-10
=======================================  ======================  ==========
FIGURES
=======================================  ======================  ==========

AGREE

Hand-off
--------

``make handoff handoff-readback`` ran from a fresh clone of bd5ee54, whose layout
is byte for byte that of route-14, and ``make handoff-check-test`` in the same
clone after it (run record handoff-02). The read-back failed one line, the hold
of ``rec_tready`` in the SS model, which is 8.7 ps below the flat timing's
against a tolerance of 5 ps. The model is on the safe side there, and the
failure stays listed.

Open at the release
-------------------

- The hand-off read-back's ``rec_tready`` hold line (run record handoff-02).
- Mutant 15 (13 in release 1.0) is not shown, and control mutant 95 survives in
  sign-off, caught only by the SRAM read check (run record sram-gates-function).
- Setup at SS aged is 3.8 ps below release 1.0's, on a lane adder path that no
  SRAM gate, pin or port touches (run record route-14).
- The timing models' clock-to-output arcs carry no derate (run record
  handoff-01), and only the SS model was read back.
