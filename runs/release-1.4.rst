release-1.4: metal revision 1 of the 50p block
==============================================

Release 1.4 is metal revision 1 of route-16 (Dravite-VQE plan, section Metal
revision 1). Both release runs started from clean checkouts of commit 9a5d72d
(tag ``v1.4``) at the same time, on one machine with 15 cores, together with CI.

============  ========  =========================================================  ===============================
Run           Commit    Command                                                    Result
============  ========  =========================================================  ===============================
mr1-signoff   9a5d72d   ``make signoff REVISION=1 SIGNOFF_FLAGS=--release``        SIGNOFF PASS (30 passed),
-02                                                                                0 of 20 steps failed, 122 min
mr1-handoff   9a5d72d   ``make handoff handoff-readback REVISION=1``, both check   all PASS, 22 views, 71 min
-01                     tests, ``make handoff-compare`` against handoff-07
ci21          2dfe00e   ``.ci/run`` with an empty environment                      5 passed, 0 failed, 779 s
============  ========  =========================================================  ===============================

Both runs built route-16 first and checked it::

  base DEF sha256 195f3149374330aa4a6aafae13b33fd5de1bfc175b7a7417dc304d3935b1e2df, equal to the released base's
  metal_eco: wires: 88357 and 88365 nets, 20 touched, of which 8 new and 12 with changed wires
  metal_eco: wires: 0 untouched nets of NETS with changed wires
  metal_eco: changed_wires: PASS, connections changed on touched nets only

and both gave the revision's DEF ``c9ace226...25cff158``, the DEF of
mr1-layout-02 that mr1-signoff-01 recorded. The sign-off run's last lines::

  SIGNOFF PASS dravite_vqe_r1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  0 of 20 steps failed

Its figures equal mr1-signoff-01's: setup +29.6 ps at SS aged, hold +1.4 ps at
FF, 80.39 mW, IR drop 0.82% and 0.73%, coverage 99.9% and 99.0%, mutants 26 of
30 and 19 of 20. The revision's own steps gave::

  base_layer_xor: PASS, 21 base layers equal, in 158 s
  metal_eco_views: PASS, clean in the four views
  through _092464_/A view func/slow: setup 84.7 ps slew 65.2 ps hold 202.3 ps slew 81.3 ps
  through _092464_/A view func/fast: setup 471.7 ps slew 42.4 ps hold 107.3 ps slew 44.5 ps
  revision-equiv: equal to the patched copy (exit 0)
  revision-equiv-base-test: PASS, the changed netlist is not equal to the base sources
  revision-equiv-field-test: PASS, the changed netlist is not equal to the revision field alone
  PASS enable-edge LANES 18, ENABLE cleared by a write: 1249 trials, 3 with the clear on the edge
  ending a start cycle, ..., 0 violations, ...; resume: 1249 trials, 1249 resumed equal, 0 mismatches
  INFO netlist build/r1/flow/final/dravite_vqe.v sha256 a850704e2480c3eed6fd6d37f4f89f0bc342670f9004a8662d89f8271b2da068
  PASS enable-edge LANES 18, ENABLE cleared by a control reset: 1249 trials, 3 with the clear on the
  edge ending a start cycle, ..., 0 violations, ...

Sign-off's own table of ends (timing/func/SS/sta.tsv) gives the new path the
same slack as the ECO views::

  slack  max  setup  0  0.084707  u_scheduler.read_row[3]$_DFF_P_/D  u_ctrl_reset_sync.sync_second$_DFF_P_/QN

That table keeps the worst path of each end, and at FF every end of the new
logic has a scan or register path with less hold than the new path, so the new
path's hold at FF (+107.3 ps) comes from the ECO views alone.

``make eco-compare`` put the ECO stage's views within 0.000 ps of this sign-off
run on the 20 worst ends of each mode and check, and the mutant proofs proved 4,
4-rows, 13-context, 29 and 30, with 13 undecided and outside the list, as on
route-16.

The hand-off is described in run record mr1-handoff-01.

Not run or not checked
----------------------

- The 50p block's own ``make signoff`` was not run again. Its DEF was rebuilt
  byte for byte in both release runs, and CI ran its test steps. The steps whose
  make files changed for the revision (``sram-read-check``, ``uhd-frame``,
  ``xcheck-sim``, ``idle-power-report``) and ``make function-points-test`` were
  run on the 50p block's working build at commit b4c9422 and passed with the
  figures of release 1.2.1 (594 and 14 cycles, 593.20 over the UHD frame, idle
  7.1% and 7.4%).
- The hand-off GDS carries its date, so its sum differs from the sign-off run's
  GDS; its layers were not compared again.
