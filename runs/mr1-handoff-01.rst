mr1-handoff-01: hand-off views of metal revision 1
===================================================

``make handoff handoff-readback REVISION=1``, then ``make handoff-check-test
handoff-readback-test REVISION=1`` and ``make handoff-compare REVISION=1`` with
HANDOFF_BASE naming handoff-07's views (release 1.2.1, route-16), from a clean
checkout of commit 9a5d72d. The run built route-16 again (DEF
``195f3149...5b1e2df``) and the revision on it (DEF ``c9ace226...25cff158``, as
mr1-layout-02), wrote all 22 views and SHA256SUMS, and passed every check in 71
minutes on a machine shared with the release run.

Views and checks
----------------

- The clock reference rebuilt from the views equals the committed
  constraints/clock_reference_r1.tcl.
- The abstract's pins agree with the DEF, and every resolved SDC, both modes at
  SS, TT and FF, agrees with the mode SDC in plain OpenSTA.
- Each check test failed where it must: a pin moved to M3, a reference pin left
  in an SDC, a minimum input delay 1 ps lower (``-1.0, allowed -0.5 to +0.5``),
  a clock reference 0.001 ps off, and the FF read-back without the block's
  derates.
- The abstract is identical to handoff-07's::

    SAME outline: 249.75 x 167.94 um
    SAME pins: 612 pins, 0 with another direction, use, layer or shape
    SAME obstruction M8: 45 rectangles
    lef_compare: 0 differences

Clock arrivals
--------------

The core clock's arrivals are handoff-07's. The control clock gains one sink,
the spare flop on ``clknet_leaf_2_ctrl_clk``:

======  ========  =====  ===================  ===================
Corner  Clock     Sinks  min / mean / max ps  skew ps
======  ========  =====  ===================  ===================
SS      ctrl_clk  369    263.3 / 267.8 / 270.4  7.1 (handoff-07)
SS      ctrl_clk  370    263.5 / 267.8 / 270.4  6.9
TT      ctrl_clk  369    196.4 / 199.2 / 201.4  5.0 (handoff-07)
TT      ctrl_clk  370    196.6 / 199.3 / 201.4  4.8
FF      ctrl_clk  369    164.2 / 166.4 / 168.5  4.3 (handoff-07)
FF      ctrl_clk  370    164.4 / 166.4 / 168.5  4.1
======  ========  =====  ===================  ===================

Model slack by interface
------------------------

Each corner's timing model was read back under the chip-side top with the chip's
registers at the clock reference, against flat timing of the block at that
corner. Every interface is within the allowed -5.0 to +2.0 ps, from -2.7 to +1.5
ps at SS, -0.2 to +1.3 ps at TT and -0.3 to +1.2 ps at FF. Against handoff-07 the
model's slack is the same to 0.3 ps on every interface but one, the AXI4-Lite
outputs, whose launching registers share the control clock leaf that took the
new sink:

=======  ==================  ===================  ===================
Corner   interface           handoff-07 setup     mr1-handoff-01 setup
=======  ==================  ===================  ===================
SS       ``axil_`` outputs   554.6 ps             545.7 ps
TT       ``axil_`` outputs   665.3 ps             659.3 ps
FF       ``axil_`` outputs   716.5 ps             711.7 ps
=======  ==================  ===================  ===================

Their hold did not move (65.6 ps at SS, 34.9 ps at FF). The tightest hold of the
models is still on the current-block inputs, 9.6 ps at FF.

Not run or not checked
----------------------

- No timing model is written for the shift mode, as for every release.
- The GDS differs from handoff-07's in its dates, so its sum is not compared;
  its layers are held by the XOR of the release run.
