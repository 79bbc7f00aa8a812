release-1.0: the release run and the hand-off from a clean checkout
====================================================================

Release 1.0 was judged on commit 200b460, the last commit that changes anything
that a build reads. The commits after it, up to the one tagged ``v1.0``, change
only tools/README.rst, runs/ and README.md.

signoff-08 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
200b460. It emptied the build folder, rebuilt every stage to GDS with the ECO
stage, ran the sign-off command in full under the release bars (nothing may be
open; signoff/pending is empty) and then the project's eight steps. It took 68
minutes, with the hand-off build below sharing the machine::

  SIGNOFF PASS dravite_vqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 9 steps failed

The routed DEF is byte for byte that of route-12 (signoff-06 and signoff-07).
The GDS differs from signoff-07's only in its header, which carries the date it
was written. ``make mutant-proofs`` proved 4, 4-rows, 13-context, 29 and 30.

Figures against the README
--------------------------

Every figure of the README's table of targets, read from signoff-08's report
and the logs of its steps:

=======================================  ======================  ==========
Figure                                   README                  signoff-08
=======================================  ======================  ==========
sustained rate (cycles per block)        594                     594
record latency (cycles)                  14                      14
setup slack, SS aged (ps)                +32.6                   +32.6
hold slack, FF (ps)                      +5.2                    +5.2
clock skew, all sinks (ps)               48.0                    48.0
insertion delay (ps)                     266.0                   266.0
trunk on M6-M7                           99.6%                   99.6%
transition, clock / data (ps)            55.4 / 88.4             55.4 / 88.4
idle against sustained power             7.0%                    7.0%
static drop, VDD / VSS                   0.92% / 0.84%           0.92% / 0.84%
SLVT share                               5.4%                    5.4%
utilization, routed                      51.2%                   51.2%
die area (um2)                           41,943                  41,943
synthesized cells                        60,474                  60,474
placed cells                             81,630                  81,630
DRC violations                           0                       0
lines / branches covered                 99.9% / 99.0%           99.9% / 99.0%
mutants caught, all                      26 (signoff-06),        27 of 30
                                         27 (signoff-07)
mutants caught, control                  20 of 20                20 of 20
sign-off power (mW)                      92.29                   92.29
hold buffers                             2,316                   2,316
=======================================  ======================  ==========

All agree. The mutant count is the only figure that moves between runs on the
same RTL: sign-off's analysis of mutant 13 finished in signoff-07 and signoff-08
and set it aside, and did not finish in signoff-06.

Hand-off
--------

``make handoff handoff-readback handoff-check-test`` ran from a second fresh
clone of 200b460 in 36 minutes. It rebuilt the flow, wrote the 22 files of
build/handoff/ with their SHA256SUMS, passed the pin check and the three SDC
checks, passed the read-back (``handoff_readback_abstract: PASS`` and
``handoff_readback: PASS``), and the two checks failed on their bad inputs as
they must::

  FAIL shapes: 1 pins differ in direction, use or shapes {win_tvalid shapes {{M3 0.000 91.904 0.069 91.936}} against {{M6 0.000 91.904 0.069 91.936}}}
  FAIL text: 1 lines need the helper or a reference pin

Open at the release
-------------------

- Mutant 13 is not shown: the context half of its proof passes, the lane half
  gave no answer (run record mutants).
- The timing models' clock-to-output arcs carry no derate, and the chip derates
  the block's instance (run record handoff-01). The TT and FF models were not
  read back.
- 961 hold buffers on port paths and 744 on SRAM inputs (run record hold-01).
- The SRAMs' clocks are not gated in idle (15.7 mW at TT, outside the
  standard-cell limit).
