route-05 to route-10: the derived outline
=========================================

The floorplan moved from the trial core (233.28 x 155.52 um, 57.5% at freeze) to
the outline derived at RTL freeze, 245.43 x 163.62 um (Dravite-VQE plan, RTL freeze
and outline). The macro and pin scripts find their objects by query, so only the
core size in the flow settings changed. The whole flow, synthesis to GDS, took
about five minutes on 8 threads, and each rerun from the tree on about two.

Placement (place-09) came out at +9.0 ps setup with 79,210 cells, and global
routing left 4 gcell edges over the router's reserve on M6, none short of tracks.
Detailed routing ended with no marker.

Clock gates moved by the tree builder
-------------------------------------

The clock report of route-05 failed two gates:

::

  FAIL gate g_lane\[8\].u_cg_lane.u_icg at (87.3 54.8): middle 80% of its 426 sinks in (33.2 34.8) to (78.5 71.0), median 35.4 um away
  FAIL gate u_cg_structural_error.u_icg at (165.7 17.8): middle 80% of its 776 sinks in (176.8 5.7) to (213.5 23.2), median 37.9 um away

Both stood at their registers after placement (the structural error gate at
(196.9, 14.3)) and had moved about 31 um by the end of the tree stage. Locking the
gates through timing repair alone (route-06, not kept) left them where
they were, so the move is made by the tree builder itself. The gates are now
locked from before the tree is built until repair and detailed placement are done,
and placed again after.

SRAM clock transition
---------------------

With the gates held, the clock report passed, and the transition report failed one
clock net:

::

  FAIL clock_nets: 531 nets, 1 over the limit, worst 73.3 ps against 60 ps on clknet_4_1__f_core_clk (clkbuf_sram_u_window_buffer_u_bank_s0_u_sram/A)

Each SRAM is clocked by a copy of its nearest free leaf buffer, placed at the
clock pin and fed from that leaf's input net. For bank S0 that leaf is 73 um away,
because the registers around the banks sit behind clock gates, and the input net
then carried four long branches to the window banks. Moving the copy beside the
leaf put the long wire onto the SRAM pin's 25 fF instead (route-08: 66.9 ps at
the row-above buffer, 66.1 ps at S0) and added about 800 hold buffers, so it was
dropped. Routing the SRAM clock nets on M6-M7 with the copy at the pin did not
help either (route-09: 74.9 ps).

What passed is a copy of the leaf's driver, placed beside that driver, which feeds
the copy at the pin over a net of its own. The long wire now has one buffer input
at its end, and the way to each SRAM clock pin keeps to M6 and M7 with the trunk.

Results
-------

=========================================  ==========  ==========  ==========
Figure                                     route-05    route-07    route-10
=========================================  ==========  ==========  ==========
clock gates locked before the tree         no          yes         yes
SRAM clock feed                            leaf input  leaf input  own driver
setup WNS, SS aged, sign-off timer         +28.5 ps                +29.8 ps
hold WNS, FF, sign-off timer               +0.3 ps                 +3.0 ps
hold buffers                               7,338       7,405       7,193
clock report                               FAIL        PASS        PASS
skew                                       45.4 ps     40.5 ps     28.0 ps
worst clock transition                     73.3 ps     73.3 ps     50.3 ps
edges over the routing reserve             4           2           2
router markers                             0           0           0
=========================================  ==========  ==========  ==========

Setup and hold are from sign-off's slack check alone (``--only
slack,electrical``); route-07 was not timed there. route-10 is the layout of
commit 35912f9 that the full sign-off runs use. On it the layout check passes at
52.1% utilization, the transition report at 50.3 ps on clocks and 92.9 ps on data,
the idle-power report at 6.9% (3.49 mW against 50.77 mW), and the scan shift and
four-state simulations pass.
