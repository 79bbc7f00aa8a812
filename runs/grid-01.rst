grid-01: M6 pad width and the drop at the tile buffer
=====================================================

signoff-01 found two faults in the power grid of route-03, neither of which the
flow's own checks see.

- The DRC deck flagged 120 markers of rule M6.W.2 (M6 at most 640 nm wide across
  its direction) in the 77 windows that it checked, at (99.66, 50.76), (105.06,
  50.76) and so on. They lie every 5.4 um along each M8 strap, where the via stack
  from an M5 strap up to M8 leaves an M6 pad as tall as the via array under the
  1.6 um strap.
- Static drop with the workload's power was 2.29% on VDD and 2.47% on VSS, against
  2%. The worst points were the tile buffer (16.0 mV) and the row-above buffer
  (10.6 mV). Everywhere else the drop stayed under 10 mV. The tile buffer draws
  about 6 mW on 16.7 x 21.6 um, four times the density of a window bank, and its
  current reaches M8 only through three thin M5 straps (about 3.9 ohm/um) that
  meet M8 at its top and bottom edges.

Fixes
-----

- The stack from M5 to M8 keeps at most six rows of cuts, which leaves M6 pads
  454 nm tall.
- M8 repeats every 10.8 um instead of 21.6, so that one strap crosses the middle
  of the tile buffer and no supply bar is more than about 5 um of M5 from a stack.
  M9 keeps its 21.6 um pitch.
- The macro grid draws its own M5 straps over each SRAM every 1.35 um, in place
  of the core straps at 5.4 um, with the same capped stacks up to M8.

Each change was first tried in a scratch build and judged with sign-off's own drop
analysis, run on that layout with the powers of signoff-01:

==============================  ============  ============  ============
Figure                          route-03      M8 at 10.8    and SRAM M5
==============================  ============  ============  ============
drop VDD                        2.29%         1.92%         1.20%
drop VSS                        2.47%         2.06%         1.24%
worst point                     tile buffer   tile buffer   tile buffer
edges over the routing reserve  9             1             3
router markers                  0             0             0
==============================  ============  ============  ============

The last column is route-04, built in the project's build folder from the same
scripts. Its DEF is identical to the scratch build's, which also shows that the
flow repeats exactly. Setup WNS at SS with ageing is +19.5 ps and hold WNS at FF
+2.0 ps in the open timer, and the clock report passes (33.7 ps of skew, 264.8 ps
of insertion, 99.6% of the trunk on M6 and M7). signoff-02 is the full sign-off run
on it.
