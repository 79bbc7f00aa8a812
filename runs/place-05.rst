place-05: 18 lanes on a larger outline
======================================

place-03 filled the 17-lane core to 62.5% at 18 lanes, so the core was enlarged.
place-04 and place-05 placed the synth-06 netlist (``ed89e72`` plus the working
tree) on two larger outlines. place-06 then placed the synth-07 netlist of
``9e272b5`` on the outline chosen here, and its figures are the current ones.
Synthesis, floorplan and placement take under a minute on 8 threads. A second run
of place-05, and the CI run of place-06 from a fresh clone, gave the same DEF.

Outline
-------

The core stays 3:2 and on the 2.16 um step of synth-01, and the macros keep their
places relative to the core's corners.

- 226.80 x 151.20 um (place-04) is the smallest outline that keeps synthesis at 52%
  or less (50.7%). It placed at 59.0%, which leaves 3 points under the check's
  limit for the clock tree and repair, and RUDY reached 105.9%. Setup missed by
  18.5 ps on lane sums into the best match.
- 233.28 x 155.52 um (place-05) placed at 55.5%, 47.9% at synthesis, with RUDY at
  100.1% in one bin. The gap between the block buffer and the banks grows to
  24.7 um, and every channel stays 0 or at least 14 um.

The second is now the flow's outline. Slack moved by up to 56 ps between the three
outlines with no trend in size, so the choice rests on utilization and congestion.
The outline will be set again at RTL freeze.

Results
-------

The floorplan and scan check passed every item on place-05 and place-06::

  [INFO FLW-0941] placed timing at the slow corner: WNS 24.6 ps, TNS 0.0 ps, hold 7.5 ps
  PASS utilization: 55.6% (cells 11944 um2, macros 8237 um2, core 36280 um2; limit 62%)

============================  ===============  ===============  ===============
Figure                        place-02         place-05         place-06
============================  ===============  ===============  ===============
commit                        ed89e72          ed89e72 + tree   9e272b5 + tree
LANES                         17               18               18
core (um)                     220.32 x 146.88  233.28 x 155.52  233.28 x 155.52
setup WNS, SS aged (ps)       +19.6            +37.6            +24.6
setup TNS (ps)                0.0              0.0              0.0
hold WNS, ideal (ps)          +7.8             +8.2             +7.5
placed instances              53,696           83,035           83,606
standard cells, taps aside    49,987           78,933           79,504
SLVT share                    7.1%             4.5%             4.1%
scan flops (chains)           8,394 (16)       14,823 (16)      14,823 (16)
utilization with macros       47.0%            55.5%            55.6%
RUDY, worst bin               95.6%            100.1%           97.9%
============================  ===============  ===============  ===============

In place-06 the tree is the flow, constraint and sign-off files only. Timing is
taken at the slow corner with the SDC's derates (cells 1.092 late for OCV and
ageing, SRAMs 1.144), 27 ps of setup uncertainty and ideal clocks, on the scan flops
and with the clock gates in the paths. The limit at this stage is -45 ps (5% of the
period). Chains 0 to 14 hold 963 or 964 core_clk flops each, and chain 15 the 367
ctrl_clk flops.

Worst paths
-----------

The 20 worst core_clk endpoints of place-06 lie between +24.6 and +41.2 ps. All but
three run through the lanes:

- 7 from a lane's ``sad`` into ``u_best_match.candidate`` (stage 1 of the minimum):
  two 16-bit comparisons in series and the select of the smaller sum, from lanes 6
  and 12. One more starts at ``u_best_match.pass_count``.
- 6 lane row sums, from stage A (``difference``) to stage B (``row_sum[10]``) of
  lanes 1, 2, 3, 5, 11 and 13: sixteen 8-bit differences through a tree of full
  adders.
- 3 lane accumulators, from ``row_sum`` to ``sad[13]``, ``sad[14]`` and ``sad[15]``
  of lane 8: a 16-bit ripple add through 11 full adders and the load select. The
  worst endpoint of the design is one of them (+24.6 ps). Its ``row_sum[1]`` passes
  five buffers and inverters before the adder.
- 3 from ``scan_en`` to ``scan_out``, through the scan enable tree and the output
  AND gate. They are timed only because the flow leaves ``scan_en`` free. Sign-off
  holds it at 0 in functional mode, where ``scan_out`` is constant.

The column and tap select that is new at 18 lanes is far from critical. The worst
endpoints of each group, from the same session:

===============================================  ==========  ==========
Endpoint group                                   place-05    place-06
===============================================  ==========  ==========
lane ``sad`` (accumulator)                       +71.0       +24.6
lane ``row_sum`` (adder tree)                    +38.2       +27.2
``u_best_match`` (minimum from the lane sums)    +51.7       +28.9
lane ``difference`` (absolute differences)       +153.1      +98.3
lane ``column`` (pass table)                     +221.6      +207.8
lane ``window_pixels`` (column shifter)          +267.7      +215.1
lane ``block_pixels`` (row tap select)           +183.8      +262.0
===============================================  ==========  ==========

The row tap select starts at the lane's ``tap`` register and the column shifter at
its ``column`` register, each a few levels of muxes into a register. The lane
accumulator lost 46 ps between the two runs with no change to the lanes, so the
three lane stages and the minimum are all within the spread of placement.

Floorplan and congestion
------------------------

The cells form one cluster east of the banks and fill the lower halves of both bank
channels. The upper halves of the channels, the strip beside the block buffer and
a pocket in the south-east stay nearly empty. RUDY exceeds 90% in 17 bins of
place-06 and 100% in none. These bins lie over the south ends of banks S1 and E1,
where their pins are. The pictures are ``build/flow/place/placement.png`` and
``congestion_rudy.png``, and the small picture of the documents is made from the
first.

Sign-off
--------

``signoff run --early`` on the placed DEF of place-06 passed lock, placement (taps),
exceptions, constrained and sdc, after ``scan_en`` got its functional budget entry::

  PASS  sdc          23 of 23 items passed, 181 s

On the same DEF, sign-off's gatesim, equiv, rtl, structure, crossings, placement,
macros and grid checks passed, with the placed netlist standing in for the final
one. The rtl check rests 229 of 45,585 compare points (lane row sums) on 20,000
random cycles instead of a proof.

Unchecked: hold at the fast corner, clock tree, routing and everything after it.
