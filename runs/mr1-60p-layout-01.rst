mr1-60p-layout-01 to -03: metal revision 1 on 60p-route-02
===========================================================

Metal revision 1 of the UHD 60p derivative takes the 50p revision's RTL patch
at 21 lanes and makes it in the metal layers of 60p-route-02 (Dravite-VQE plan,
section Metal revision 1 of the 60p derivative). Each run is ``make final
VARIANT=60p REVISION=1``: the base is built first in ``build/60p/`` and must
give 60p-route-02's DEF (sha256 ``8f4df52c...9d0328``, checked in every run),
and the change script eco/metal_revision_1_60p.tcl then runs in the metal-only
change stage on a copy of the base's routed database, at four threads. The
stage takes about 15 s, the final report and GDS merge about 3 min.

The script names the derivative's cells and nets that synthesis named: the write
word's decode of CTRL is the AND3 ``_045256_`` (its fan-in cone is the ten
write word flops alone), NOT ``start_block`` is the OR5 ``_098390_`` beside the
scheduler, whose pin A takes NOT ENABLE from the ENABLE flop's buffer tree
through ``rebuffer26656``, and the reset synchronizer's QN reaches its first
inverter ``_084580_`` through the repair buffer ``rebuffer20820``. The commit
flop and the reset synchronizer lie at x = 122 um near the south edge, the
ENABLE flop and the write registers at (202, 34) um, and the start gate at
(155, 80) um.

mr1-60p-layout-01: cells placed as in route-16
----------------------------------------------

The first change placed the cells as the 50p revision does: the whole clear in
``spare_0_7`` beside the commit flop, and the start enable's NOR2 and inverter
in ``spare_1_13`` beside the ENABLE flop (13.61 um). The ECO stage's views
failed it::

  metal_eco_views: view func/slow  setup    -52.1 ps     3 ends  hold     10.0 ps     0 ends
  Startpoint: u_ctrl_reset_sync.sync_second$_DFF_P_ (ctrl_clk)
  Endpoint: u_scheduler.read_row[3]$_DFF_P_ (core_clk)
    15.0  195.8   97.9  475.5 ^ spare_0_7_nand2/Y (NAND2x1_ASAP7_75t_L)
    14.7  101.2   55.2  581.7 ^ spare_1_13_inv0/Y (INVx2_ASAP7_75t_L)
                        -52.1   slack (VIOLATED)

The path crosses the die twice: about 110 um from the NAND2x1 beside the reset
synchronizer to the ENABLE flop's cluster, and 107 um from there to the start
gate. The layout was not kept.

mr1-60p-layout-02: start gates beside the start gate
----------------------------------------------------

The second change put the NOR2 and inverter in ``spare_4_10``, the cluster
nearest the start gate (12.15 um), took NOT ENABLE from the net that pin A
leaves (``net26656``, which already runs there), and drove the 110 um net of
the pending clear OR reset from the BUFx2 of ``spare_0_7``. The ECO views were
clean (+27.1 ps through pin A at SS aged), but the clear's decode beside the
commit flop drew the write strobe's, write data's and decode's outputs about
90 to 104 um across the die, and sign-off's electrical check failed (run
stopped after that check)::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 13 pins over; worst spare_0_7_nor0/B 0.2085 ns (at most 0.12)

The ECO views count slew against the Liberty limits, which are wider than the
120 ps of the specification, so they did not see it. The layout was not kept.

mr1-60p-layout-03: the kept change
----------------------------------

The kept change decodes write word, strobe and data in ``spare_1_13`` among the
write registers and sends the decode to ``spare_0_7`` through that cluster's
BUFx2. The stage's report::

  metal_eco:   FR-1 cluster spare_1_13, farthest cell 15.82 um from u_axil_regs.cfg_enable$_DFFE_PP_
  metal_eco:   FR-1 cluster spare_0_7, farthest cell 14.53 um from u_axil_regs.commit$_DFF_P_
  metal_eco:   FR-1 cluster spare_0_7, farthest cell 9.88 um from u_axil_regs.commit$_DFF_P_
  metal_eco:   FR-1 cluster spare_4_10, farthest cell 12.15 um from _098390_
  metal_eco:   revision bit 0 from spare_0_13_tiehi0, 2.54 um from _084710_
  metal_eco:   pin _098390_/A net26656 -> metal_eco_start_enable_n
  metal_eco:   pin spare_0_7_dff0/CLK spare_0_7_tie_lo -> clknet_leaf_1_ctrl_clk
  metal_eco: 11 spare cells used
  metal_eco: 28 pins reconnected, 24 nets rerouted
  metal_eco:   wire metal_eco_clear_decode_buffered 108.4 um
  metal_eco:   wire metal_eco_clear_or_reset_buffered 109.8 um
  metal_eco:   wire metal_eco_start_enable_n 10.9 um
  metal_eco:   wire clknet_leaf_1_ctrl_clk 25.3 um
  metal_eco: wires: 100030 and 100040 nets, 24 touched, of which 10 new and 14 with changed wires
  metal_eco: wires: 1 untouched nets of NETS with changed wires: _062094_
  metal_eco: changed_wires: PASS, connections changed on touched nets only

The cells used are ``spare_1_13`` nand0, nor0 and buf0, ``spare_0_7`` dff0,
nand0, nand1, inv0 and buf0, ``spare_4_10`` nor0 and inv0, and
``spare_0_13_tiehi0``. The DEF has sha256 ``3769b50c...b34a6d29``. One net that
the change does not touch, ``_062094_``, has other wires: the router moved it
while routing the touched nets, with its connections unchanged. (In the 50p
revision no such net moved.) The inverter ``rebuffer26656`` keeps its place and
now drives the start enable's NOR2 alone.

Checks
------

=========================================  ==================================================  ========
Check                                      Result                                              Time
=========================================  ==================================================  ========
base-layer XOR against 60p-route-02's GDS  PASS, 21 base layers equal                          206 s
ECO stage views, SS aged and FF            PASS, clean in the four views                       about 5 min
sign-off slack and electrical (--only)     PASS, 36 of 36 and 13 of 13 items                   396 s
equivalence with the patched copy          equal (mode settled, scan_en at 0)                  45 s
equivalence with 60p-route-02's sources    not equal, as required (difference on axil_rdata[8])  about 2 min
equivalence with the field's patch alone   no answer in 300 s, as required                     about 5 min
=========================================  ==================================================  ========

The XOR finds differences on M2 to M7 and V1 to V6 only, none on M1 and none
from V7 up:

=====  ============  ======  ============
Layer  differences   Layer   differences
=====  ============  ======  ============
M2     196           V1      82
M3     154           V2      60
M4     89            V3      29
M5     101           V4      25
M6     97            V5      24
M7     60            V6      40
=====  ============  ======  ============

The views against the base's, both read by the ECO stage with its own
extraction (worst setup / worst hold):

==============  ====================  ====================
View            60p-route-02          mr1-60p-layout-03
==============  ====================  ====================
func, SS aged   +37.4 / +11.0 ps      +27.6 / +10.2 ps
func, FF        +250.6 / +4.2 ps      +229.9 / +3.2 ps
shift, SS aged  +868.6 / +11.0 ps     +868.6 / +10.2 ps
shift, FF       +889.7 / +4.2 ps      +889.7 / +3.2 ps
==============  ====================  ====================

No view has a slew, capacitance or fanout violation. The worst setup path of
the block is now the new one. The paths through the start gate's new input
(``make revision-views``)::

  through _098390_/A view func/fast: setup 433.3 ps slew 10.8 ps hold 147.2 ps slew 8.9 ps
  through _098390_/A view func/slow: setup 27.6 ps slew 18.1 ps hold 258.9 ps slew 17.7 ps
  through _098390_/A view shift/fast: setup 9524.2 ps slew 10.8 ps hold 147.2 ps slew 8.9 ps
  through _098390_/A view shift/slow: setup 9118.5 ps slew 18.1 ps hold 258.9 ps slew 17.7 ps

The setup path starts at the reset synchronizer and ends at
``u_scheduler.read_row[3]``, as in the 50p revision::

  Startpoint: u_ctrl_reset_sync.sync_second$_DFF_P_ (ctrl_clk)
  Endpoint: u_scheduler.read_row[3]$_DFF_P_ (core_clk)
     1    0.7   21.1   14.7  400.2 v spare_0_7_nand1/Y (NAND2x1_ASAP7_75t_L)
     1   14.7   73.8   52.1  452.3 v spare_0_7_buf0/Y (BUFx2_ASAP7_75t_L)
                81.2   12.9  465.2 v spare_4_10_nor0/B (NOR2x1_ASAP7_75t_L)
     1    1.3   37.4   39.0  491.2 ^ spare_4_10_nor0/Y (NOR2x1_ASAP7_75t_L)
     1    2.0   18.1   14.3  505.5 v spare_4_10_inv0/Y (INVx2_ASAP7_75t_L)
                              27.6   slack (MET)

From the NAND2 to the start gate the path runs on 123.0 um of new wire (1.2,
109.8, 1.1 and 10.9 um), and its largest transition is 81.2 ps, at the far end
of the buffered net. The hold path through the pin at FF starts at the ENABLE
flop, +147.2 ps. Setup is 9.8 ps below 60p-route-02's worst (+37.4 ps), which
was a lane path that this change does not touch.
