release-1.2: the release run from a clean checkout
===================================================

signoff-14 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
a016f4e. It emptied the build folder, rebuilt every stage to GDS with the ECO
stage, ran the sign-off command in full under the release bars (signoff/pending
is empty) and then the project's eleven report steps. It took 32 minutes
(1,890 s)::

  SIGNOFF PASS dravite_vqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 12 steps failed

The routed DEF has sha256 ``195f3149...`` as in route-16 (signoff-13). The
figures read from its step logs: setup +29.6 ps (func SS), hold +2.8 ps (FF),
skew 53.9 ps, insertion 270.4 ps, transitions 53.4 / 87.5 ps, idle 7.1% of
sustained (3.527 / 50.005 mW), SRAM idle 0.903 mW, whole block 7.4%
(4.430 / 59.800 mW), spare leakage 0.0026 mW, 84,400 cells (2,466 spares),
SLVT 5.4% (5.5% without spares), utilization 51.8%, spare reach 19.55 um,
hold buffers 2,189 (SI 21, chain 12, SRAM 869, ports 843, register to register
444), 610 pins within 1 nm of release 1.0, and the ECO views within 0.001 ps of
sign-off on the 20 worst ends of each mode and check. Each agrees with the
README's table, which came from route-16 and signoff-13.

CI (``.ci/run`` with an empty environment and HOME) passed from a fresh clone of
a016f4e: 5 passed, 0 failed, 398 s.

Hand-off
--------

``make handoff handoff-readback`` from a fresh clone of a016f4e failed at the
SDC check of ``func`` at SS::

  FAIL input hold: worst slack 2.8 ps, 3.3 ps with the helper (-0.5, allowed -0.5 to +0.5)

The path is ``scan_in[11]`` to ``g_lane[10].u_lane.difference[8][1]`` (SI).
The port delays are resolved in a router session, whose copy of sign-off's helper
chose ``g_lane[8].u_lane.block_pixels[27]`` as the register at the mean clock
arrival (early 209.716 ps in that session). The check's OpenSTA session, on the
same netlist and SPEF, chose ``g_lane[0].u_lane.g_mapped.tap[1]`` (early
210.259 ps). Sign-off's own session chose ``g_lane[10].u_lane.difference[1][3]``,
whose early arrival OpenSTA reads as 209.668 ps. Many registers lie within a
fraction of a ps of the mean, so the choice follows small differences between
sessions. ``make handoff-check-test`` and ``make handoff-readback-test`` passed
in the same clone (both bad copies and the bad top fail).

A change that resolves the delays in OpenSTA on the hand-off netlist stopped
with an error in its first session and was not landed. The hand-off views and
the read-back of route-16 therefore do not exist; handoff-03 stands for release
1.1's layout only.

The hand-off in release 1.2.1
-----------------------------

The failure above stays as the record of handoff-04. Release 1.2.1 (tag
``v1.2.1``, commit 9fdf34f) counts the port budgets from a clock reference fixed
once from route-16, and its hand-off from a clean checkout (handoff-07) wrote
every view and read every model back with the same DEF. signoff-17 from a clean
checkout of the same commit gave SIGNOFF PASS under the release bars, with hold
at FF 1.4 ps where signoff-14 read 2.8 ps (run record handoff-07).

Open at the release
-------------------

- The hand-off of route-16 (above), closed in release 1.2.1.
- Hold at FF 2.8 ps, 3.3 ps below release 1.1 (run record route-16).
- Mutant 15 unshown; control mutant 95 caught only by the SRAM read check.
- The open rows of the design review (ER-2, ER-4 to ER-7, ER-10).
