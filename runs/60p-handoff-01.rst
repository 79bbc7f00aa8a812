60p-handoff-01: the derivative's hand-off views and their read-back
===================================================================

``make handoff handoff-readback VARIANT=60p``, then ``make handoff-check-test
handoff-readback-test VARIANT=60p`` and ``make handoff-compare VARIANT=60p
HANDOFF_BASE=...`` against release 1.2.1's views (handoff-07), ran from a clean
checkout of commit adabd92 on a machine shared with the derivative's release
run. It built 60p-route-02 again (DEF ``8f4df52c...9d0328``) and passed every
target in 91 minutes. ``build/60p/handoff/`` holds the 22 views of Dravite-VQE
integration notes, section Views, and SHA256SUMS, whose header names the DEF,
GDS and database with their sums.

::

  PASS clock reference: constraints/clock_reference_60p.tcl is of build/60p/flow/results/asap7/dravite_vqe/base/6_final.def
  handoff_sdc: PASS        (each of func and shift at SS, TT and FF; every figure +0.0 ps, allowed 0.5)
  handoff_readback_abstract: PASS
  handoff_readback: PASS   (SS, TT and FF)
  SAME outline: 249.75 x 167.94 um
  SAME pins: 612 pins, 0 with another direction, use, layer or shape
  lef_compare: 0 differences

The read-back put every interface of the timing models, under the chip-side top,
within -1.9 to +1.6 ps of flat timing at SS, -0.1 to +1.2 ps at TT and -0.2 to
+0.9 ps at FF (allowed -5.0 to +2.0). Each check test failed as it must: the pin
moved to M3, the SDC with a reference pin, the minimum input delay 1 ps lower
(hold 9.5 ps against 10.5 ps signed off) and a changed clock reference, and the
read-back at FF without the block's derates (the outputs 9.7 to 16.9 ps over).

The abstract is identical to the 50p block's, so the chip's floorplan and grid
take either build. Clock arrivals against the 50p block (late rising edge, ps):

=======  ==========  ======================  ======================
Corner   Clock       50p block, mean / skew  derivative, mean / skew
=======  ==========  ======================  ======================
SS aged  core_clk    251.8 / 48.7            253.7 / 49.9
SS aged  ctrl_clk    267.8 / 7.1             267.5 / 9.4
TT       core_clk    186.5 / 36.1            187.5 / 36.9
TT       ctrl_clk    199.2 / 5.0             199.4 / 7.1
FF       core_clk    155.5 / 32.0            155.9 / 30.8
FF       ctrl_clk    166.4 / 4.3             166.8 / 6.1
=======  ==========  ======================  ======================

The ``core_clk`` sinks are 16,426 against 14,472. A trial of the same targets on
60p-route-01 (before the port buffer) also passed; it is not used.

Not checked: a chip library that holds both builds, since both carry the cell
name ``dravite_vqe``.
