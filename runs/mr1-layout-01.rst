mr1-layout-01 and mr1-layout-02: metal revision 1 on route-16
==============================================================

Metal revision 1 repairs FR-1 (Dravite-VQE design review) in the metal layers of
route-16 and sets METAL_REVISION to 1 (Dravite-VQE plan, section Metal revision
1). Both runs are ``make final REVISION=1``: the base is built first in
``build/`` and must give route-16's DEF (sha256 ``195f3149...5b1e2df``), and the
change script then runs in the metal-only change stage (flow/metal_eco.tcl) on a
copy of the base's routed database, at four threads. The stage itself takes
about 15 s, the final report and GDS merge about 2 min.

mr1-layout-01: the design review's gates
----------------------------------------

The first change built FR-1's ENABLE AND (D OR NOT G) from four cells of
``spare_2_10`` beside the ENABLE flop, with D the flop's input net ``_056896_``
and G the register bank's gate enable ``_033681_``, and moved pin A of the OR4
``_092464_`` at the start condition to the new net. It changed 12 pins and
routed 12 nets again, and no other net's wires moved. The base-layer XOR passed,
the changed netlist was proved equal to the first form of the patch, both
negative cases failed as they must, and the ENABLE sweeps on the changed netlist
passed with 0 violations.

The ECO stage's views failed it:

::

  Startpoint: u_ctrl_reset_sync.sync_second$_DFF_P_ (ctrl_clk)
  Endpoint: u_scheduler.read_row[3]$_DFF_P_ (core_clk)
     1   12.5  106.0   52.0  768.5 v spare_2_10_nand1/Y (NAND2x1_ASAP7_75t_L)
     1    0.7   19.8   72.6  841.1 v _092464_/Y (OR4x1_ASAP7_75t_L)
                            -257.7   slack (VIOLATED)
  _092464_/A                            120.0  165.6  -45.6 (VIOLATED)

The reset synchronizer reaches the flop's input logic through the control reset
tree (473 ps at the OR2 that gates the commit), and the path is captured at the
core edge in mid control cycle. The NAND2x1 drives 88.9 um to the OR4. The
layout was not kept (design review MR-1).

mr1-layout-02: the clear registered a cycle ahead
-------------------------------------------------

The kept change registers the clear in the cycle before its commit, in the
spare flop of ``spare_0_10`` on the commit flop's leaf ``clknet_leaf_2_ctrl_clk``,
and gives the start condition ENABLE AND NOT (clearing OR reset) from an
inverter of ``spare_2_10``. The stage's report::

  metal_eco:   FR-1 cluster spare_0_10, farthest cell 7.56 um from u_axil_regs.commit$_DFF_P_
  metal_eco:   FR-1 cluster spare_2_10, farthest cell 8.64 um from u_axil_regs.cfg_enable$_DFFE_PP_
  metal_eco:   revision bit 0 from spare_0_10_tiehi0, 4.05 um from _108639_
  metal_eco:   pin _092464_/A net5296 -> metal_eco_start_enable_n
  metal_eco:   pin spare_0_10_dff0/CLK spare_0_10_tie_lo -> clknet_leaf_2_ctrl_clk
  metal_eco: 9 spare cells used
  metal_eco: 24 pins reconnected, 20 nets rerouted
  metal_eco:   wire metal_eco_start_enable_n 85.0 um
  metal_eco:   wire metal_eco_clear_or_reset 35.9 um
  metal_eco:   wire clknet_leaf_2_ctrl_clk 14.7 um
  metal_eco: wires: 88357 and 88365 nets, 20 touched, of which 8 new and 12 with changed wires
  metal_eco: wires: 0 untouched nets of NETS with changed wires
  metal_eco: wires: 0 untouched nets of SPECIALNETS with changed wires
  metal_eco: changed_wires: PASS, connections changed on touched nets only

The cells used are ``spare_0_10`` dff0, nand0, nand1, nand2, nor0, inv0 and
tiehi0, and ``spare_2_10`` nor0 and inv0. Of the 18 cells of ``spare_0_10``, 11
are left (dff1, inv1 to inv3, nor1, nor2, xor0, buf0, aoi0, oai0 and tielo0), and
its tie-high net can take more loads. ``spare_2_10`` has 16 cells left. The DEF has sha256
``c9ace226...25cff158``. The 20 rerouted nets include the clock leaf, which gains
the spare flop's CLK and 14.7 um of wire.

Checks
------

=========================================  ================================================  ========
Check                                      Result                                            Time
=========================================  ================================================  ========
base-layer XOR against route-16's GDS      PASS, 21 base layers equal                        194 s
ECO stage views, SS aged and FF            PASS, clean in the four views                     about 4 min
equivalence with the patched copy          equal (mode settled, scan_en at 0)                under 10 min
=========================================  ================================================  ========

The XOR finds differences on M2 to M7 and V1 to V6 only, none on M1 and none
from V7 up:

=====  ============  ======  ============
Layer  differences   Layer   differences
=====  ============  ======  ============
M2     238           V1      90
M3     172           V2      86
M4     88            V3      27
M5     77            V4      28
M6     51            V5      16
M7     27            V6      18
=====  ============  ======  ============

The views against the base's, both read by the ECO stage with its own
extraction:

==============  ====================  ====================
View            route-16              mr1-layout-02
==============  ====================  ====================
func, SS aged   +29.6 / +3.6 ps       +29.6 / +3.0 ps
func, FF        +235.8 / +2.8 ps      +214.9 / +1.4 ps
shift, SS aged  +875.7 / +3.6 ps      +875.7 / +3.0 ps
shift, FF       +893.1 / +2.8 ps      +893.1 / +1.4 ps
==============  ====================  ====================

No view has a slew, capacitance or fanout violation. The changes at FF come from
the commit flop's leaf, which carries one more sink and new wire. The paths
through the start condition's new input (``make revision-views``)::

  through _092464_/A view func/fast: setup 471.7 ps slew 42.4 ps hold 107.3 ps slew 44.5 ps
  through _092464_/A view func/slow: setup 84.7 ps slew 65.2 ps hold 202.3 ps slew 81.3 ps
  through _092464_/A view shift/fast: setup 9562.6 ps slew 42.4 ps hold 107.3 ps slew 44.5 ps
  through _092464_/A view shift/slow: setup 9175.6 ps slew 65.2 ps hold 202.3 ps slew 81.3 ps

The worst setup path through it still starts at the reset synchronizer, now
through ``spare_0_10_nand2``, and ends at ``u_scheduler.read_row[3]``; the
inverter of ``spare_2_10`` drives the 85.0 um net in 32.9 ps. In the shift mode
the path's setup is judged against the slow shift clock.

The equivalence check could not pair the spare flop with the patched copy's
``enable_clearing`` and gave no answer after 759 s of search (design review
MR-13). The checked copy of the netlist now gives the flop that register's name
(eco/metal_revision_1_registers.txt), and the check is then equal. Against the
base sources and against the revision field's patch alone it must fail. On
mr1-layout-02 the first found a difference on ``axil_rdata[8]`` (exit 1), and the
second found no relation between the registers within its 300 s (exit 2), so
``make revision-equiv-base-test`` and ``make revision-equiv-field-test`` both
pass. They behaved the same way on mr1-layout-01.

Not run or not checked
----------------------

- Against the field's patch alone the check ends as no answer rather than a
  difference. The changed netlist differs from that patch only in the start
  condition, which shows only after a clear of ENABLE, and the search does not
  find such a sequence within 300 s.
- No antenna check: the kit has no antenna rules.
