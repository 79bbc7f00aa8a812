signoff-01: full sign-off of the routed layout
==============================================

``signoff run signoff/dravite_vqe.toml --out build/signoff/full -j 4`` ran in full on
the final DEF and GDS of the flow (``6_final.def`` and ``6_final.gds``), in both modes
(``func`` and ``shift``) at the kit's SS, TT and FF corners. The first run judged
route-03 and took 55 minutes. Its drop and DRC failures led to grid-01, and the
second run (signoff-02) judged route-04 with ``--record``.

signoff-01 (route-03)
---------------------

Apart from the pending rows that no longer covered a failure, three checks stayed
open::

  OPEN  ir           0 of 2 items passed, 2144 s
          fail drop/VDD: 2.2879 % (at most 2), 16 mV at u_pooling.u_tile.u_sram (227.08, 104.688)
          fail drop/VSS: 2.4749 % (at most 2), 17.3 mV at u_pooling.u_tile.u_sram (227.08, 104.304)
  OPEN  drc          3 of 4 items passed, 2729 s
          fail rule/M6.W.2: 120 of 'Max. vertical width of M6 : 640nm' at (99.66, 50.76) in dravite_vqe,
               (105.06, 50.76) in dravite_vqe, (99.85, 53.96) in dravite_vqe and 117 more; stock blocks have none
          note: the deck ran on 77 of the die's 384 windows; --seed draws others
  OPEN  mutants      1 of 2 items passed, 3036 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  SIGNOFF FAIL dravite_vqe (not signed off): 14 passed; failed: routing, power, lvs, corners, parasitics,
          slack, clocks, electrical, sdc, constrained, exceptions; open: mutants, ir, drc, record

Each failed check failed only on its pending row ("nothing fails under the pending
row ... remove the row"). Both modes met setup and hold at every corner:

==================  ==========  ==========  ==========
Slack (ps)          SS          TT          FF
==================  ==========  ==========  ==========
setup, func         +33.5       +194.7      +234.5
hold, func          +9.9        +7.5        +1.3
setup, shift        +862.2      +877.9      +886.7
hold, shift         +9.9        +7.5        +1.3
==================  ==========  ==========  ==========

Other figures of signoff-01: clock skew 24.0 ps and latency 228.8 ps at SS (the
registers of one level only), port skew 11.8 ps, clock slew 32.3 ps, utilization
57.6%, 586,713 um of signal wire, 0 router markers, 92.99 mW in the workload
(42.75 mW of it in the SRAMs, an estimate from their typical views), 594 cycles per
block and a record latency of 14 cycles.

The drop and the M6 markers are both in the power grid, and grid-01 gives the
cause and the fix.

signoff-02 (route-04)
---------------------

The second run took 53 minutes and left one check open, the mutants of the
testbench, which no layout change touches::

  PASS  ir           2 of 2 items passed, 2124 s
  PASS  drc          3 of 3 items passed, 2816 s
          note: the deck ran on 77 of the die's 384 windows; --seed draws others
          note: 38334 markers lie in 11 rules that stock blocks break too, and are not judged
  OPEN  mutants      1 of 2 items passed, 3194 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_block=594 ... cell_area_um2=12516 wire_length_um=5.826e+05
           power_mw=93.008 period_ns=0.9091 setup_slack_ns=0.028784 hold_slack_ns=0.00308 ...
  SIGNOFF OPEN dravite_vqe (not signed off): 27 passed; open: mutants; not applicable: frozen,
          antenna, rebuilt, levels, faults, record

==================  ==========  ==========  ==========
Slack (ps)          SS          TT          FF
==================  ==========  ==========  ==========
setup, func         +28.8       +202.2      +239.3
hold, func          +15.8       +12.0       +3.1
setup, shift        +864.3      +879.2      +887.7
hold, shift         +15.8       +12.0       +3.1
==================  ==========  ==========  ==========

==============================  ============  ============
Figure                          signoff-01    signoff-02
==============================  ============  ============
static drop, worst rail         2.47%         1.14%
DRC markers (judged rules)      120           0
router markers                  0             0
setup WNS, func SS (ps)         +33.5         +28.8
hold WNS, func FF (ps)          +1.3          +3.1
clock skew, registers (ps)      24.0          26.4
clock latency (ps)              228.8         228.9
utilization                     57.6%         57.5%
signal wire (um)                586,713       582,604
power in the workload (mW)      92.99         93.01
==============================  ============  ============

The power, the drop and every path through the SRAMs rest on their typical-only
views and are estimates. Sign-off's skew and latency count the registers of one
level. The project's clock report, which adds the SRAM clock pins and both clocks
together, reads 33.7 ps of skew and 264.8 ps of insertion on route-04. The record
of this run's figures is now in runs/signoff.csv.

Not run yet: ``make signoff`` end to end (the full rebuild, sign-off and the
project's transition, idle-power, layout, scan shift and four-state reports on the
routed netlist). The hold margin at FF (3.1 ps) is thin for an ECO.
