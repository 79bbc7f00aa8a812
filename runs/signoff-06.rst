signoff-06 and signoff-07: route-12 signed off, recorded and from a clean checkout
===================================================================================

signoff-06 judged route-12 (commit c785ce9) in full with ``--record`` at eight
jobs, in 42.7 minutes, on the build in which the layout was made. It gave SIGNOFF
PASS with 28 checks passed and wrote the figures that runs/signoff.csv now holds.
The record check was not applicable, since that run wrote the record::

  SIGNOFF PASS dravite_vqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-07 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit 13ed2c9, which holds that record. It emptied the build folder, rebuilt
synthesis, the flow, the ECO stage and the GDS, ran the sign-off command in full
under the release bars and then the project's eight steps. The whole run took
63 minutes, of which sign-off took 41 (with CI and the hand-off build sharing the
machine). The rebuilt netlist and DEF are byte for byte those of signoff-06, and
the ECO stage found nothing to repair::

  SIGNOFF PASS dravite_vqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 9 steps failed

=====================================  ==============  ==============
Figure                                 signoff-06      signoff-07
=====================================  ==============  ==============
setup slack, SS aged (ps)              +32.6           +32.6
hold slack, FF (ps)                    +5.2            +5.2
power, sign-off workload (mW)          92.29           92.29
static drop, worst rail                0.92%           0.92%
standard cells                         81,630          81,630
standard-cell area (um2)               12,178.5        12,178.5
die area (um2)                         41,943          41,943
DRC violations                         0               0
lines / branches covered               99.9% / 99.0%   99.9% / 99.0%
mutants caught, all / control          26 / 20         27 / 20
record check                           written         21 of 21
=====================================  ==============  ==============

The project's steps in signoff-07 all passed: the clock report (skew 48.0 ps,
insertion 266.0 ps, trunk 99.6% on M6-M7), the transition report (55.4 ps clock,
88.4 ps data), the idle-power report (7.0%), the layout checks (51.2%, SLVT
5.4%), the scan shift simulation of the 16 chains in their new order, the
four-state run after reset, the hold classes (2,316 buffers, as in hold-01) and
the mutant proofs (4, 4-rows, 29 and 30 proved).

The mutant figure differs between the two runs on the same RTL. In signoff-06
mutant 13 (the test enable of lane 2's clock gate held high) survived, because
the sign-off command's own analysis of it did not finish. In signoff-07 the
analysis finished, set it aside as a scan-mode mutant and drew another, which
the testbench caught (27 of 30). Both runs pass the bar of 26.
