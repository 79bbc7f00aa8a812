place-02: placement of the committed RTL
========================================

This run builds the committed RTL (17 lanes) from a clean build folder through
synthesis, floorplan, grid, scan swap, first global placement, scan stitching,
timing-driven global placement, repair and detailed placement, in 5 min 19 s for the
whole CI sequence on 8 threads. A second run of the placement gave the same DEF.

Results
-------

===================================  ======================================
Figure                               place-02
===================================  ======================================
setup WNS at SS with ageing          +19.6 ps (limit -45 ps, 5% of 909.1)
setup TNS                            0.0 ps
hold WNS, ideal clocks, SS           +7.8 ps
placed instances                     53,696 (7 macros, 3,702 taps)
standard cells, taps left out        49,987, of which 3,536 SLVT (7.1%)
scan flops                           8,394 in 16 chains (15 core_clk, 1 ctrl_clk)
scan_en tree                         817 buffers, largest fanout 25
utilization, cells and macros        47.0% of 32,361 um2
congestion (RUDY)                    95.6% at the worst bin, no bin over 100%
===================================  ======================================

Timing is taken with the slow corner alone, the SDC's derates (cells 1.092 late for
OCV and ageing, SRAMs 1.144), 27 ps of setup uncertainty and ideal clocks. The flops
are the scan flops, and the clock gates are in the paths.

Worst paths by unit
-------------------

======================================  =========  ==========
start unit -> end unit                  endpoints  worst (ps)
======================================  =========  ==========
g_lane -> g_lane                        124        19.6
port -> port (scan_en to scan_out)      16         21.3
u_block_buffer -> u_structural_error    10         64.4
u_structural_error -> itself            41         71.3
u_weighting -> itself                   11         73.3
g_lane -> u_best_match                  68         77.0
u_pooling -> itself                     11         81.2
u_best_match -> itself                  25         97.8
u_aligner -> g_lane                     21         105.4
======================================  =========  ==========

The worst path is a lane's row sum, from ``g_lane[11].u_lane.difference[2][1]`` to
``g_lane[11].u_lane.row_sum[10]``: sixteen differences through a tree of 12 full adders
in one cycle, arriving at 825.6 ps against 845.2 ps required. It has no margin for the
skew that the clock tree will add.

Floorplan and channels
----------------------

The floorplan and scan check passed every item. The placer filled the lower half of
both bank channels, at their mouths, with the read registers and the aligner, and the
north-east quarter stayed nearly empty. RUDY stays under 100% at the mouths, so no
placement blockage was added; global routing will tell whether that holds. The
pictures are ``build/flow/place/placement.png``, ``grid.png`` and ``congestion_rudy.png``.

Sign-off
--------

``signoff run --early`` on the placed DEF passed lock, placement (taps), exceptions and
constrained, and failed sdc on one item of the configuration::

  fail input_delay/func: scan_en: no [[timing.port]] gives input_ns
       (the SDC has [0, 0.365] ns as written at SS)

Unchecked: hold at the fast corner, routing, DRC and the grid's vias between M5 and M8
and between M8 and M9 (their cut pitches follow the known deck limits but no GDS has
been checked yet).
