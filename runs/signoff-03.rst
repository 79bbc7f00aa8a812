signoff-03 to signoff-05: full sign-off on the derived outline
==============================================================

``signoff run signoff/dravite_vqe.toml --record --out build/signoff/full-record
-j 4`` judged route-10 (commit 35912f9, run record route-05) in full, in both
modes at the SS, TT and FF corners, and wrote its figures to runs/signoff.csv,
since the new outline moved the areas by more than the record check's 2%. It took
77 minutes, about 20 more than on the trial core, most of it in the equivalence
of the RTL (``rtl``, 39 minutes) and the DRC deck (85 of 425 windows).

Every check passed but one::

  FAIL  ir           1 of 2 items passed, 3294 s
          fail drop/VDD: 2.032 % (at most 2), 14.2 mV at u_pooling.u_tile.u_sram (239.23, 112.752)
          note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 12 pin shapes on M9
  PASS  drc          3 of 3 items passed, 4379 s
  PASS  mutants      2 of 2 items passed, 4599 s
          note: survivor 4 (all): rtl/vqe_sad_lane.sv:70: the value after 'if (rst) begin' stuck at 1 ...
          note: survivor 29 (all): rtl/vqe_pooling.sv:77: u_core_reset_sync.sync_second stuck at 1 ...
          note: survivor 30 (all): rtl/vqe_sad_lane.sv:70: bit 1 of a constant inverted in 'if (rst) begin' ...
  SIGNOFF FAIL dravite_vqe (not signed off): 27 passed; failed: ir; not applicable: frozen,
          antenna, rebuilt, levels, faults, record

==================  ==========  ==========  ==========
Slack (ps)          SS          TT          FF
==================  ==========  ==========  ==========
setup, func         +29.8       +185.2      +255.6
hold, func          +11.2       +9.3        +3.0
setup, shift        +873.7      +885.0      +891.9
hold, shift         +11.2       +9.3        +3.0
==================  ==========  ==========  ==========

The drop
--------

VSS dropped 0.93% and VDD 2.03%, both worst at the tile buffer. The M9 straps
repeat every 21.6 um from the core's west edge, a VSS and a VDD strap 3.2 um
apart. On the trial core that pair lay across the east SRAM column (tile and
row-above buffers, x = 218.7 to 235.4 um). On the wider core the column runs
from 230.9 to 247.6 um, and only a VSS strap (x = 245.2 um) crosses it; the
nearest VDD strap is at 226.8 um, outside it. The tile buffer draws the densest
current of the die (grid-01), so its VDD had to reach M9 sideways through M8.

The fix puts M9 on the same 10.8 um pitch as M8, which gives every SRAM column a
strap of each supply whatever the outline. Signals stop at M7, so routing is
unchanged. The flow repeated the layout of route-10 with the new grid (the same
7,193 hold buffers and the same timing before routing). Sign-off's drop check on
that layout (``--only ir``) read 0.877% on VDD and 0.765% on VSS, and its DRC and
grid checks (``--only drc,grid``) passed.

signoff-04: make signoff from a clean checkout
----------------------------------------------

``make signoff`` ran from a fresh clone of commit 5224088 with an empty build
folder: synthesis, the flow to GDS (route-11), the sign-off command in full and
the project's six reports. The sign-off command took 78 minutes::

  PASS  ir           2 of 2 items passed, 3144 s
  PASS  drc          3 of 3 items passed, 4505 s
          note: the deck ran on 85 of the die's 425 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 4709 s
  FAIL  record       19 of 21 items passed, 0 s
          fail exceptions: 9, recorded as 10 (within 0.02)
          fail timed_endpoints: 76195, recorded as 61328 (within 1.23e+03)
  SIGNOFF FAIL dravite_vqe (not signed off): 28 passed; failed: record; not applicable:
          frozen, antenna, rebuilt, levels, faults

Every design check passed; only the comparison with the recorded figures failed.
The Makefile exports ``VQE_SCAN_EN_FREE=1`` for synthesis and the flow, and the
sign-off command started by make inherited it, so the functional mode left
``scan_en`` free instead of holding it low. That timed the scan paths in the
functional mode too (76,195 endpoints) and dropped the case analysis from the
exceptions. signoff-03 had been started from a shell without the variable. The
sign-off targets of the Makefile now run the command without it (commit
a894e06).

==================  ==========  ==========  ==========
Slack (ps)          SS          TT          FF
==================  ==========  ==========  ==========
setup, func         +29.6       +184.9      +247.8
hold, func          +12.4       +10.1       +3.6
setup, shift        +874.0      +885.2      +892.1
hold, shift         +12.4       +10.1       +3.6
==================  ==========  ==========  ==========

The project's reports of the same ``make signoff`` on route-11:

=======================  ======  ====================================================
Report                   Result  Figure
=======================  ======  ====================================================
clock report             PASS    skew 27.9 ps, insertion 262.7 ps, trunk 99.6% on
                                 M6-M7 (at least 99.5% for each gate)
transition report        PASS    clocks 51.1 ps, data 92.5 ps
idle-power report        PASS    6.9% (3.492 mW against 50.770 mW, TT)
layout checks            PASS    52.1% utilization, 4.7% SLVT, 610 pins on their
                                 edges, nothing above M7
scan shift simulation    PASS    16 chains flushed, 0 mismatches
four-state simulation    PASS    1,267 cycles, no unknown output after reset
=======================  ======  ====================================================

``make signoff`` took 98 minutes and ended "1 of 7 steps failed", the sign-off
step.

signoff-05: the sign-off step again
-----------------------------------

``make signoff-full SIGNOFF_FULL_DIR=build/signoff/full-2``, the sign-off step of
``make signoff``, ran again at commit a894e06 on the same clean build of route-11
and took 75 minutes::

  PASS  ir           2 of 2 items passed, 3098 s
  PASS  drc          3 of 3 items passed, 4266 s
  PASS  mutants      2 of 2 items passed, 4498 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dravite_vqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``scan_en`` held low in the functional mode, 61,328 endpoints are timed and
10 exceptions apply, as recorded. Setup (+29.6 ps at SS aged) and hold (+3.6 ps
at FF) are the same as in signoff-04, and so are the drop, DRC, LVS, coverage
and mutant figures. The layout, the netlist and the six project reports are
those of signoff-04, since nothing was rebuilt.

Summary
-------

==============================  ============  ============  ============
Figure                          signoff-02    signoff-03    signoff-04
==============================  ============  ============  ============
layout                          route-04      route-10      route-11
core (um)                       233.28 x      245.43 x      245.43 x
                                155.52        163.62        163.62
static drop, worst rail         1.14%         2.03%         0.88%
DRC markers (judged rules)      0             0             0
setup WNS, func SS (ps)         +28.8         +29.8         +29.6
hold WNS, func FF (ps)          +3.1          +3.0          +3.6
signal wire (um)                582,604       577,410       577,710
power in the workload (mW)      93.01         93.06         93.06
==============================  ============  ============  ============

The power, the drop and every path through the SRAMs rest on their typical-only
views and are estimates.
