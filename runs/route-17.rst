route-17 and 60p-route-03: the all-layer layouts of release 1.6
================================================================

Release 1.6 builds both builds again from synthesis to GDS, from sources that
differ from release 1.2.1's and 1.3's in three ways (commit eb66c89):

- FRAME_SIZE and both weight tables are cleared only at a control edge at which
  both resets are asserted, as at power-up, so a control reset alone leaves the
  frame configuration in force (Dravite-VQE interface, section Control reset
  alone).
- The ENABLE repair of metal revision 1 (the clear of ENABLE registered one
  control cycle ahead, and the scheduler's start condition that reads it) is in
  rtl/, with METAL_REVISION at 0.
- The functional and shift constraints add 20 ps to the setup and hold
  uncertainty of every path between ``core_clk`` and ``ctrl_clk``, in both
  directions, for the offset that the chip may leave between the two clock pins
  (Dravite-VQE integration notes, section Clocks).

Each layout is ``make final`` (route-17) or ``make final VARIANT=60p``
(60p-route-03) at the flow's eight threads, with no change to the flow, the
floorplan, the pins or the spare grid. Both took about five minutes.

==========================  ========================  ========================
Layout                      route-17 (50p)            60p-route-03 (60p)
==========================  ========================  ========================
DEF sha256                  ``60c8a03b...43e0830a``   ``c4decd2e...3302e3bd9``
ECO stage                   clean, nothing changed    clean, nothing changed
Global route                1 gcell edge over the     1 gcell edge over the
                            reserve, none short       reserve, none short
Detailed route              0 violations              0 violations
==========================  ========================  ========================

The ECO stage's views, which carry the 20 ps on the paths between the clocks::

  route-17      eco: before view func/slow  setup     30.6 ps     0 ends  hold      5.3 ps     0 ends
                eco: before view func/fast  setup    235.7 ps     0 ends  hold      2.9 ps     0 ends
  60p-route-03  eco: before view func/slow  setup     38.4 ps     0 ends  hold     11.4 ps     0 ends
                eco: before view func/fast  setup    214.8 ps     0 ends  hold      4.3 ps     0 ends

Function
--------

The bench gains ``test=ctrl_replay`` (case ``midwrite``). Frame 0 runs with
CTRL = 0x3 and frame 1's configuration (5 x 9 blocks, the steep tables) is
written after frame 0's first record. With two blocks of frame 0 left, a write
of CTRL = 0x3 has its AW and W taken at one edge with ``axil_bready`` low, and
the control reset pin is then sampled low at three control edges. The write is
started again in the first cycle after the reset and must be taken at edge m+2
with OKAY. Frame 1 latches after the reset, software writes its configuration
again after frame 1's first record, and every record of both frames is
compared with the case. ``test=ctrl_reset`` now expects CTRL and COMMAND at 0
after the reset and FRAME_SIZE and the tables as they were before it.

Both runs were seen to fail on the sources of eb66c89 with only the
configuration's reset put back on the control reset, and to pass on eb66c89,
at 17, 18, 21 and 24 lanes::

  reverted, ctrl_replay, 18 lanes:
    CHECK FAILED ... frame configuration over the control reset: 0x010 reads 0x008600ef, expected 0x00080004
    CHECK FAILED at 18177.727 ns, cycle 19997: record 34 of case midwrite: expected 006681cc50000ffff, received 006681cc500006b66
    BENCH FAIL (55 checks, 45 of them records; frame 1 ran as 240 x 135 blocks)
  reverted, ctrl_reset: BENCH FAIL, 9 checks (the configuration read back at its reset values)
  eb66c89, both runs, 17/18/21/24 lanes: BENCH PASS

The control-reset sweep of ``make function-points`` now resumes every trial and
runs two frames a trial, so the second frame latches the frame size that the
reset kept. On eb66c89 every trial resumed with the records of the calibration
run (1,185 trials at 17 lanes, 1,249 at 18, 1,057 at 21, 992 at 24) with 0
ENABLE violations; with the configuration's reset put back, no trial resumed
equal. The write sweeps still pass at every lane count (0 violations), so FR-1
no longer shows on rtl/.

Two checks of the new run were also seen to fail on a bad bench copy (the AW
and W handshakes on different edges, and the repeat taken one edge late).

Sign-off
--------

signoff-18 and 60p-signoff-04 were ``signoff run`` on the two layouts before the
testbench change: every layout, timing, power and equivalence check passed, and
the bench, coverage, mutant and netlist-bench checks failed on the old
``test=ctrl_reset``, which still expected the reset values. signoff-19 and
60p-signoff-05 are the recorded runs (``--record``) on the same layouts at
commit 194379a (both SIGNOFF PASS, 28 passed, the figures written to
runs/signoff.csv)::

  signoff-19 (50p, 29 minutes at seven jobs, beside the 60p run and both hand-offs)
  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS dravite_vqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.0306 hold_slack_ns=0.000953 power_mw=80.122 synth_cells=60448

  60p-signoff-05 (60p)
  SIGNOFF PASS dravite_vqe_60p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.038424 hold_slack_ns=0.002868 power_mw=88.095 synth_cells=68363

Hold at FF is +0.95 ps on the 50p block, on ``scan_in[8]`` into the shift input
of ``g_lane[17].u_lane.window_pixels[18]``, the first register of its chain,
which sign-off times in functional mode. That is the class that bound release
1.2.1 (+1.4 ps); the flow's hold repair read it above its margin on estimated
wires, and the ECO stage repairs misses only.

Figures
-------

The route-16 and 60p-route-02 figures are those of releases 1.2.1 and 1.3.

=============================================  ==============  ==============  ==============  ==============
Figure                                         route-16        route-17        60p-route-02    60p-route-03
=============================================  ==============  ==============  ==============  ==============
Cells at synthesis (sign-off's count)          60,176          60,448          68,210          68,363
Standard cells placed                          84,400          84,167          95,355          95,370
Utilization with macros                        51.8%           51.7%           55.8%           56.0%
Setup at SS aged                               +29.6 ps        +30.6 ps        +37.4 ps        +38.4 ps
Hold at FF                                     +1.4 ps         +0.95 ps        +3.1 ps         +2.9 ps
Hold buffers                                   2,189           2,533           2,546           3,197
Clock skew / insertion at SS aged              53.9 / 270.4    62.5 / 281.6    50.5 / 273.0    52.3 / 272.3
Mean ``ctrl_clk`` minus ``core_clk`` at SS     +16.0 ps        +0.9 ps         not recorded    +13.0 ps
Max transition, clock / data                   53.4 / 87.5     47.3 / 83.4     50.3 / 91.4     58.0 / 84.0
SLVT share                                     5.4%            3.8%            5.9%            5.9%
Sign-off power on the workload (TT)            80.39 mW        80.12 mW        88.29 mW        88.09 mW
Static IR drop, VDD / VSS                      0.82 / 0.73%    0.83 / 0.73%    0.94 / 0.88%    0.80 / 0.74%
Routed wire length                             604,579 um      586,139 um      676,572 um      668,631 um
=============================================  ==============  ==============  ==============  ==============

The hold buffers by class (``make hold-classes``):

=====================================  ========  ============
Class                                  route-17  60p-route-03
=====================================  ========  ============
driving a shift input                  39        41
in a chain in front of a shift input   10        19
SRAM data and address inputs           358       994
ports                                  1,170     846
register to register                   956       1,297
all                                    2,533     3,197
=====================================  ========  ============

Which register pairs took the register-to-register buffers was not traced; the
paths between the two clocks now need 20 ps more hold, and they are among them.
The clock report, transition report, layout checks, pins check and hold
classes were run on both layouts, and the ENABLE and rate sweeps, X check,
scan shift simulation, SRAM read check, UHD frame and mutant proofs on the 50p
block, from the working tree that is commit 194379a; all passed. The release
runs repeat them (run record release-1.6).
