route-01: global and detailed routing, trunk on M6 and M7
=========================================================

The cts-01 layout was routed on M2 to M7 with the clock trunk held to M6 and M7.
The trunk is every net from a clock port through the tree's buffers to a clock
gate's CLK pin, 21 nets in all. ``flow/clock_trunk.tcl`` finds them, and the
router's per-net layer rule holds them, before global and before detailed routing.
Timing repair at global routing is left out, because it left nets that detailed
routing could not finish. Global routing takes seconds, and detailed routing,
fill, the final report and the GDS merge about two minutes on 8 threads.

Global routing
--------------

With the platform's 25% reserve on every layer, the first route exceeded the
reserve on 15 gcell edges, 12 of them on M6, each by one track and each with free
tracks left. They lie in two places:

- over the east edge of the block buffer (x 23 to 35 um, y 30 um), where the 256
  ``cur_tdata`` port wires cross the macro on M6 toward the input registers,
- over the pin edge of bank S1 and just below it (x 40 to 50 um, y 71 to 93 um),
  at the mouth of the channel between S0 and S1.

M6 and M7 carry no pin access, only the port wires over the macros and the trunk,
so their reserve went down to 15%. That left 9 edges over the reserve (7 on M6)
and none short of tracks. The tightest gcell, at (68.4, 57.0) um in the lane
array, is at 106% of what detailed routing can fill, and 0.2% of the die is over
100%. A trial that removed the reserve of M5 to M7 over the macros alone made the
overflow worse (800 edges, 783 on M6) and was dropped.

==========================  ==========  =============  ==========  ==========
Layer reserve               25% all     0 over macros  15% M6-M7   route-03
==========================  ==========  =============  ==========  ==========
edges over the reserve      15          800            9           9
edges short of tracks       0           not read       0           0
usage, M6                   30.2%       30.3%          26.4%       25.7%
total wire (um)             776,022     not read       778,082     748,068
==========================  ==========  =============  ==========  ==========

route-03, on the floorplan of the fix below, has the same 9 edges over the reserve
(8 on M6, 1 on M4), and its tightest gcell is at the pin edge of bank S1, at 107%,
with 0.1% of the die over 100%. We took the layout to detailed routing with these,
since no edge is short of tracks, and it routed clean. The reserve is not met on
those 9 edges, which stays an open point of the floorplan (a wider mouth at the
south end of bank S1).

Detailed routing
----------------

The first detailed route (route-01) ended clean after five rounds. Reading its
SPEF then warned on the pins of the ``ctrl_clk`` balance buffers, whose instances
and nets had the same names. They were renamed (``ctrl_clk_delay_N`` driving
``ctrl_clk_delayed_N``), and the next route (route-02) ended with one M4 spacing
marker that neither more rounds nor the router's mending removed::

  violation type: Metal Spacing
    srcs: net:_014828_ inst:u_pooling.u_tile.u_sram
    bbox = (218.7200, 115.6800) - (218.7440, 115.7280) on Layer M4

The row-above and tile buffers were stacked with no gap, and the lowest pin of the
upper one (``rd_out[0]``) lies at their shared edge, so the wire into it comes
within the M4 spacing of the lower macro. The floorplan now leaves four M4 tracks
(0.192 um) between them, less than a row, so the floorplan check still counts the
gap as none. route-03 ended clean, and a step after detailed routing now fails if
any marker is left.

Results
-------

Timing is from the final DEF and SPEF in the open timer with the committed SDC,
``scan_en`` held at 0 as sign-off holds it, one corner at a time with its own
derates.

=====================================  ============  ============
Figure                                 route-01      route-03
=====================================  ============  ============
router markers                         0             0
setup WNS, SS aged (ps)                +20.3         +27.3
setup TNS, SS aged (ps)                0.0           0.0
hold WNS, SS (ps)                      +3.6          +7.3
hold WNS, FF (ps)                      +2.9          +4.7
slew and capacitance violations        0             0
clock insertion, latest sink (ps)      273.8         255.9
clock skew, all sinks (ps)             41.1          32.0
trunk on M6-M7, worst gate             99.4%         99.6%
trunk on M6-M7, overall                99.6%         99.7%
design area with macros (um2)          20,890        20,890
=====================================  ============  ============

The clock report (``make clock-report``) of route-03::

  PASS insertion: 255.9 ps at u_window_buffer.u_bank_s0.u_sram/clk (limit 350 ps)
  PASS skew: 32.0 ps over 14841 sinks, 223.9 ps at u_best_match.candidate[4][25]$_DFF_P_/CLK
       to 255.9 ps at u_window_buffer.u_bank_s0.u_sram/clk (limit 80 ps)
  INFO trunk wire by layer (um): M2 0.7, M3 0.8, M4 1.0, M5 1.1, M6 632.7, M7 580.3
  PASS trunk overall: 99.7% of 1216.7 um on M6-M7 over 21 nets to 28 gates (limit 90%)
  clock_report: PASS

The 14,841 sinks are 14,465 ``core_clk`` and 369 ``ctrl_clk`` register clock pins
and the seven SRAM clock pins. The SRAMs are clocked at 241 to 256 ps, the latest
sinks of the design. The trunk leaves M6 and M7 only for the vias into the buffer
and gate pins.

The report must also fail where it should. ``make clock-report-check`` copies the
routed DEF (here of route-04), moves the first M7 wire of the root net
``clknet_0_core_clk`` (62 um, the trunk north from the root) to M3, and expects the
report to fail. It did, on the 27 core gates, while the overall share stayed above
the limit::

  FAIL trunk g_lane\[0\].u_cg_lane.u_icg: 87.0% of 395.7 um on M6-M7 over 5 nets (limit 90%)
  PASS trunk overall: 95.9% of 1338.2 um on M6-M7 over 24 nets to 28 gates (limit 90%)
  clock_report: FAIL

``make clock-report CLOCK_SKEW_LIMIT_PS=20`` failed the same way on skew, with exit
status 2::

  FAIL skew: 33.7 ps over 14841 sinks, 231.2 ps at g_lane[15].lane_clock_enable$_DFF_P_/CLK
       to 264.8 ps at u_window_buffer.u_bank_s0.u_sram/clk (limit 20 ps)

Unchecked here: hold with sign-off's own extraction and the fast corner's derates,
and the flow's own drop analysis, which reads 105 mV on VDD with the library's
default activity. Sign-off judges both (signoff-01).
