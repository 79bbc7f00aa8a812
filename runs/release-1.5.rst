release-1.5: metal revision 1 of the UHD 60p derivative
=======================================================

Release 1.5 is metal revision 1 of 60p-route-02 (Dravite-VQE plan, section Metal
revision 1 of the 60p derivative). Both release runs started from clean checkouts
of commit 0b8e1b2 (tag ``v1.5``) at the same time, on one machine with 15 cores.

=================  ========  =========================================================  ===============================
Run                Commit    Command                                                    Result
=================  ========  =========================================================  ===============================
mr1-60p-signoff-01 7f8907e   ``signoff run signoff/dravite_vqe_60p_r1.toml --record``   SIGNOFF PASS (29 passed), 46 min
mr1-60p-signoff-02 0b8e1b2   ``make signoff VARIANT=60p REVISION=1                      SIGNOFF PASS (30 passed),
                             SIGNOFF_FLAGS=--release``                                  0 of 20 steps failed, 100 min
mr1-60p-handoff-01 0b8e1b2   ``make handoff handoff-readback VARIANT=60p REVISION=1``,  all PASS, 63 min
                             both check tests, ``make handoff-compare`` against
                             60p-handoff-01
=================  ========  =========================================================  ===============================

The record ran on the working tree that is commit 7f8907e (the commits after it
add the record and documents). The release run built 60p-route-02 again and
checked it::

  base DEF sha256 8f4df52c24cd36004cbb635aabec54a3a011823f60ec9a989c055828679d0328, equal to the released base's

and gave the revision's DEF ``3769b50c...b34a6d29``, the DEF of mr1-60p-layout-03
that mr1-60p-signoff-01 recorded. Its last lines::

  SIGNOFF PASS dravite_vqe_60p_r1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  0 of 20 steps failed

Every step passed: signoff-full, clock-report, transition-report,
idle-power-report, layout-checks, scan-shift-sim, xcheck-sim, hold-classes,
mutant-proofs, sram-read-check, pins-check, eco-compare, uhd-frame,
revision-xor, revision-views, revision-equiv, revision-equiv-base-test,
revision-equiv-field-test, function-points and function-points-netlist.
Sign-off's table of ends (timing/func/SS/sta.tsv of the record) gives the new
path the ECO views' slack::

  slack  max  setup  0  0.027629  u_scheduler.read_row[3]$_DFF_P_/D  u_ctrl_reset_sync.sync_second$_DFF_P_/QN

Hand-off
--------

mr1-60p-handoff-01 rebuilt both layouts, wrote the views with SHA256SUMS, found
the committed clock reference equal to the one made from the views (``PASS clock
reference: constraints/clock_reference_60p_r1.tcl``), passed the abstract
read-back and the timing read-back at SS, TT and FF, and each check test failed
where it must. Against 60p-handoff-01::

  SAME outline: 249.75 x 167.94 um
  SAME pins: 612 pins, 0 with another direction, use, layer or shape
  lef_compare: 0 differences

The control clock gains one sink, the spare flop (370 against 369); at SS its mean
arrival is 267.7 ps against 267.5, min and max unchanged (263.6 and 273.0 ps),
skew 9.4 ps as before; the core clock's arrivals are unchanged (16,426 sinks,
mean 253.7 ps at SS). The read-back's model lines at SS put the chip's registers
at the mean arrival (core_clk 253.7 ps, ctrl_clk 267.7 ps).

Not run or not read
-------------------

- The per-interface model slack was not tabulated against 60p-handoff-01 in this
  record; the read-back passed at all three corners, and the reports lie in the
  hand-off's build folder only.
- The clock, transition, idle-power and hold-class figures of the release run
  were not copied into the README; the steps passed against their limits.
