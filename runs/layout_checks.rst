layout_checks: outline, pins, threshold voltages and signal layers
==================================================================

The layout checks hold the final layout to the specification's floorplan targets:
a 3:2 core with its long side east-west, every signal pin on its edge, at most 25%
of the standard cells SLVT, and signals on M1 to M7 only. Utilization is reported
against the 52% target, which is judged only from RTL freeze (``LAYOUT_FROZEN=1``),
so the target and its tolerance are make variables (``LAYOUT_UTILIZATION_PCT``,
``LAYOUT_UTILIZATION_TOLERANCE_PCT``). The target is ``make layout-checks`` with the
layout as ``HANDOFF_DB``, and it takes a few seconds.

We ran it as ``make -f tools/power.mk layout-checks`` on the placed design of commit
1844393 with the working tree's changes (``build/flow/place/dravite_vqe.def``, sha256
``44eb69dd...79a916f0``). The placed layout has no signal wires, so the layer check
reads the flow's routing and pin layer settings and the pin shapes, and it will read
every wire and via of the routed layout with the same command.

Method
------

- Areas come from the cell masters. Fillers and decaps are left out, so the figures
  stay the same on a filled layout. Taps count as standard-cell area.
- A pin's edge is the die edge that its shape touches. The groups are ``win_*`` and
  ``cur_*`` west, ``rec_*`` east, and ``axil_*``, ``irq``, both clocks, both resets and
  ``scan_*`` south. A pin in no group fails, so a new port needs a side.
- The SLVT share is a count of cells, taps aside. The area share is printed beside it.
- A via counts by its upper layer, so a via from M7 to M8 is a wire above M7.

Results
-------

::

  PASS outline: core 233.28 x 155.52 um, 1.500:1, long side east-west (3:2 wanted)
  INFO area: standard cells 11910.0 um2 (taps included, 0 fillers and decaps left out), macros 8237.4 um2, core 36279.7 um2
  INFO utilization: 55.5% with macros (standard cells alone 32.8% of the core), target 52% +/- 2, judged from RTL freeze only
  PASS pins_west: 392 pins (win_*, cur_*) on the west edge, 0 elsewhere
  PASS pins_east: 68 pins (rec_*) on the east edge, 0 elsewhere
  PASS pins_south: 150 pins (axil_*, irq, core_clk, ctrl_clk, core_rst_n, ctrl_rst_n, scan_*) on the south edge, 0 elsewhere
  PASS slvt_share: 2805 of 79068 standard cells are SLVT, 3.5% (2.4% of their area), limit 25% (taps, fillers and decaps left out)
  PASS layer_settings: MAX_ROUTING_LAYER=M7, IO_PLACER_H=M6, IO_PLACER_V=M5 in flow/config.mk, signals up to M7
  PASS signal_layers: 0 of 85210 signal nets routed, 0 nets or pins above M7
  layout_checks: PASS

The placed utilization is 55.5%, 3.5 points over the target. It passes now only
because the target is not yet judged. With ``LAYOUT_FROZEN=1`` the same layout fails
(``FAIL utilization: 55.5% ... target 52% +/- 2``), so the outline must grow, or the
cell area shrink, before RTL freeze.

Bad inputs
----------

Each copy of the DEF changes one thing, and each fails exactly its own item:

=====================================  ==========================================================
copy                                   result
=====================================  ==========================================================
``rec_tvalid`` moved to the west edge  ``FAIL pins_east: 67 pins (rec_*) on the east edge, 1
                                       elsewhere (rec_tvalid on 'west', wanted east)``
every third LVT cell swapped to SLVT   ``FAIL slvt_share: 28226 of 79068 standard cells are
                                       SLVT, 35.7% (34.5% of their area), limit 25%``
``rec_tvalid`` given a wire on M8      ``FAIL signal_layers: 1 of 85210 signal nets routed, 1
                                       nets or pins above M7 (rec_tvalid)``
the same wire on M7                    ``PASS signal_layers``, ``layout_checks: PASS``
=====================================  ==========================================================

They were made and run with::

  sed '/^ *- rec_tvalid + NET/,/PLACED/ s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 34 \1 )/' \
    build/flow/place/dravite_vqe.def > build/reports/bad/rec_tvalid_west.def
  awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0}
    inside && /_ASAP7_75t_L / && ++count % 3 == 0 {sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")} {print}' \
    build/flow/place/dravite_vqe.def > build/reports/bad/slvt_third.def
  sed -E '/^NETS /,/^END NETS/ s/^(    - rec_tvalid \(.*\) \+ USE SIGNAL) ;$/\1\n      + ROUTED M8 ( 100000 80000 ) ( 120000 * ) ;/' \
    build/flow/place/dravite_vqe.def > build/reports/bad/rec_tvalid_m8.def
  sed 's/ROUTED M8/ROUTED M7/' build/reports/bad/rec_tvalid_m8.def > build/reports/bad/rec_tvalid_m7.def
  make -f tools/power.mk layout-checks HANDOFF_DB=build/reports/bad/rec_tvalid_west.def \
    LAYOUT_DIR=build/reports/bad/layout_rec_tvalid_west

and the same target for the other copies. Every failing run ended with exit status 2
from make.

Not checked
-----------

- Wires and vias of a routed layout, other than the one made by hand above.
- The macro channels, keep-outs, orientation and scan chains, which the flow's own
  floorplan check covers.

Routed layout at RTL freeze
---------------------------

On route-04, with the freeze target switched on (``LAYOUT_FROZEN=1``), every item
passes but utilization, which stays open until the derived outline is built::

  FAIL utilization: 57.5% with macros (standard cells alone 34.8% of the core), target 52% +/- 2
  PASS outline: core 233.28 x 155.52 um, 1.500:1, long side east-west (3:2 wanted)
  PASS slvt_share: 3673 of 85922 standard cells are SLVT, 4.3% (3.3% of their area), limit 25%
  PASS signal_layers: 91892 of 92059 signal nets routed, 0 nets or pins above M7

The 167 signal nets without wires were not examined one by one. The sign-off
routing check (signoff-02) finds no open on the layout.
