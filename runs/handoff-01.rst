handoff-01: read-back of the hand-off views of route-12
=======================================================

We read the hand-off views of route-12 back as the chip team will read them, in
fresh sessions and without the flow's database: the abstract with the DEF that
sign-off judged, and the SS timing model under a small chip-side top. The port
slacks of the model were compared with the flat timing of signoff-06 on the same
ports. The abstract agrees with the DEF in every pin, layer and rectangle. The
timing model's input arcs agree with the flat timing within 1.7 ps, but its
clock-to-output arcs carry no derate: read alone they came out 36 to 49 ps
optimistic for setup and 16 to 22 ps optimistic for hold. With the chip's own
cell derate put on the model's instance, as the integration notes now ask, every
interface came within 3.4 ps of the flat timing, on the safe side.

``make handoff-readback`` runs three steps beside the pin check of the hand-off:
flow/handoff_readback.tcl in ``sta``, first in its flat view on the hand-off
netlist and SPEF (105 to 134 s, 1.2 GB) and then on the model under the top
(1.2 s), and flow/handoff_readback_abstract.tcl through the flow's run target.
Its inputs are the views in build/handoff/ and the DEF ``6_final.def`` of
route-12. For the comparison with signoff-06 below, the flat view was pointed at
sign-off's own netlist and extraction instead (120 to 141 s, 1.3 GB).

Chip-side top and budgets
-------------------------

tests/integration/readback_top.v instantiates ``dravite_vqe`` once and takes
every block port to a top port of the same name. tests/integration/readback_top.sdc
clocks ``core_clk`` at 909.1 ps and ``ctrl_clk`` at 1818.2 ps from the same
edge at time 0, so every ``ctrl_clk`` edge is a ``core_clk`` edge, with 27 ps of
setup and 8 ps of hold uncertainty. The chip's own interface registers are two
virtual clocks with the same waveforms, ``chip_core_clk`` and ``chip_ctrl_clk``.
The ports have the block's own environment (BUFx2 driver, 5 fF load), and
``scan_en`` is held at 0.

The requirements give each interface as an external delay counted from the mean
clock arrival at the port registers. That delay is the chip's share of the
cycle, and the block signed off with the rest of the period, so the chip's
budget is the period less the block's share, which is exactly the requirement's
figure. The minimum delays are 0 ps on both sides.

============================  ==========  ==============  ==============
Interface                     Period      Chip (max/min)  Block's share
============================  ==========  ==============  ==============
``win_`` in and out           909.1 ps    500 / 0 ps      409.1 ps
``cur_`` in and out           909.1 ps    365 / 0 ps      544.1 ps
``rec_`` in and out           909.1 ps    365 / 0 ps      544.1 ps
``axil_`` in and out          1818.2 ps   900 / 0 ps      918.2 ps
``irq`` out                   1818.2 ps   900 / 0 ps      918.2 ps
============================  ==========  ==============  ==============

The chip balances its tree to the block's mean clock arrival, as the integration
notes ask, so both virtual clocks get that arrival as their latency, read from
``dravite_vqe_clocks.txt`` at SS: 247.2 ps for ``core_clk`` and 249.0 ps for
``ctrl_clk``, the same for setup and hold. The resets keep the block's own
treatment (one period of their clock, no hold).

Taking the other reading, where the chip gets the period less the requirement's
figure (409.1, 544.1 and 918.2 ps), fails at once: ``cur_`` inputs read -34.7 ps
and ``rec_tready`` -130.9 ps of setup slack. We used that copy of the SDC as the
bad input of the timing read-back, which then ends ``handoff_readback: FAIL``.

Flat reference
--------------

The flat figures were re-timed rather than read from setup.rpt and hold.rpt, which
hold only the worst paths. flow/handoff_readback.tcl in its flat view read
sign-off's own netlist and SS extraction of route-12 (``layout/final.v`` and
``parasitics/SS.spef`` in the record of signoff-06) with constraints/func.sdc
and its reference pins. It gave +32.6 ps of setup and +15.0 ps of hold, and
every one of the 18 port figures below equals the worst that signoff-06 recorded
for those ports in its endpoint table, to 0.1 ps. The same view on the hand-off
netlist and the router's extraction (``dravite_vqe.v``, ``dravite_vqe_SS.spef``)
gave +23.2 ps and +14.8 ps.

Port slacks at SS
-----------------

Worst slack per interface in ps. The model was read alone with one standard-cell
library for the port driver (``sta``, 1.2 s). Differences are the top less
signoff-06.

==============  ==========  ==========  ========  ==========  ==========  ========
Interface       Setup,      Setup,      Change    Hold,       Hold,       Change
                signoff-06  top                   signoff-06  top
==============  ==========  ==========  ========  ==========  ==========  ========
``win_`` in     147.4       142.6       -4.8      39.3        84.2        +44.9
``win_`` out    132.2       169.5       +37.3     190.3       175.7       -14.6
``cur_`` in     151.9       144.4       -7.5      15.6        60.3        +44.7
``cur_`` out    137.7       186.8       +49.1     180.3       159.5       -20.8
``rec_`` in     52.3        48.2        -4.0      37.5        81.3        +43.8
``rec_`` out    222.1       262.3       +40.2     90.8        64.6        -26.2
``axil_`` in    416.4       412.9       -3.6      15.0        58.2        +43.2
``axil_`` out   637.8       675.5       +37.8     95.2        72.6        -22.7
``irq`` out     692.0       726.6       +34.6     152.5       134.4       -18.2
==============  ==========  ==========  ========  ==========  ==========  ========

Every slack is positive at the chip-side budgets. Three causes make up the
changes, and we separated them by timing the same top a second time with the
chip's registers at the block's reference pins (206.4 ps early and 246.8 ps late
for ``core_clk``, 210.0 and 249.2 ps for ``ctrl_clk``, from the resolved SDC)
and by timing the hand-off netlist flat.

- Extraction. The router's extraction, which the model was written from, reads
  inputs 3.5 to 6.6 ps tighter for setup and 2.6 to 3.1 ps looser for hold than
  sign-off's own.
- Where the chip's registers are clocked. Sign-off counts an input's minimum
  delay from the early arrival at its reference pin (206.7 ps on the flat path
  into ``u_cur_input.q[54]``), and an output's minimum delay from the same early
  arrival. The chip counts both from the mean late arrival, about 40 ps later.
  That moves about 40 ps of hold margin from the outputs to the inputs
  (+40.8 ps on ``core_clk`` inputs, +39.0 ps on ``ctrl_clk`` inputs, and the
  same less on the outputs). The chip's own spread between early and late
  arrival at its registers has to come out of its share. Setup hardly moves
  (0.4 ps), since sign-off counts both setup delays from the late arrival.
- The model's output arcs. With the chip at the reference pins, the model times
  every input within 0.6 ps (setup) and 1.7 ps (hold) of the flat netlist on the
  same extraction, but every output 36.5 to 49.3 ps looser for setup and 16.3 to
  21.7 ps looser for hold. That accounts for the output setup change in the
  table, and it hides 16 to 22 ps of the output hold change.

================  ==========  ==========  =======  ==========  ==========  =======
Output            Late arc,   Late arc,   Ratio    Early arc,  Early arc,  Ratio
                  flat (ps)   model (ps)           flat (ps)   model (ps)
================  ==========  ==========  =======  ==========  ==========  =======
``cur_tready``    621.9       573.0       0.921    390.5       411.0       1.053
``win_tready``    495.3       455.3       0.919    405.8       427.2       1.053
``rec_tdata``     394.7       362.8       0.919    300.2       316.1       1.053
``irq``           447.4       411.2       0.919    370.0       389.3       1.052
================  ==========  ==========  =======  ==========  ==========  =======

The arcs are from ``core_clk`` or ``ctrl_clk`` at the block pin to the port, on
the worst path of each check. The late arcs are the flat delays divided by about
1.09 and the early arcs the flat delays divided by 0.95, so the model's
clock-to-output arcs are written without the late derate (1.092 on cells, 1.05
on nets) and without the early one (0.95). Its setup and hold arcs do carry the
derates. With ``set_timing_derate -cell_delay -late 1.092`` and ``-early 0.95``
on the model's cell, added to a copy of the top SDC, every output came within
3.4 ps of the flat netlist (pessimistic, because the nets inside the arcs then
get 1.092 instead of 1.05), and the inputs did not move. A model written by
``write_timing_model`` in OpenSTA 3.1.0 from the same netlist, SPEF and resolved
SDC was further off (inputs 20 to 46 ps and outputs 40 to 175 ps looser), so it
cannot stand in.

Abstract against the DEF
------------------------

The existing pin check (flow/handoff_check_pins.tcl, 1.5 s) reads both files as
text::

  PASS outline: LEF SIZE 249.75 by 167.94 um, DEF die 249.750 by 167.940 um
  PASS names: 612 pins in the LEF, 612 in the DEF
  PASS shapes: 0 pins differ in direction, use or shapes
  PASS edges: 0 pins off one edge or on the wrong layer
  INFO POWER M9 straps: 22
  INFO GROUND M9 straps: 23
  INFO south M5: 150
  INFO west M6: 392
  INFO east M6: 68
  handoff_pins: PASS

flow/handoff_readback_abstract.tcl reads the technology LEF, the cell and SRAM
LEFs, the DEF and then the abstract through the database's own LEF and DEF
readers, as the chip's tools will, and adds what the text check does not cover:
the macro's class and origin, the obstructions, and the timing model's pins. It
took 11.5 s in openroad and 1.7 s in the router::

  PASS macro: class BLOCK, origin {0 0}
  PASS size: macro 249.750 by 167.940 um, die 0.000 0.000 249.750 167.940 um
  PASS pins: 612 in the abstract with 655 shapes, 612 in the DEF, 0 differ in direction, use, layer or rectangle
  PASS blocked layers: M1 M2 M3 M4 M5 M6 M7 over the whole die, 0 open {}
  PASS straps: 30 shapes on M8 in the DEF, 0 not covered by the obstructions
  INFO obstruction M8: 45 rectangles, x 2.400 to 247.590 um
  PASS model: 610 pins in dravite_vqe_SS.lib, 0 differ from the abstract
  handoff_readback_abstract: PASS

On a copy of the abstract with ``win_tvalid`` moved to M3 and one M8
obstruction removed, the same script failed both items (1 pin differs, 2 straps
not covered).

Summary
-------

=======================================  ======  ============================================
Read-back                                Result  Figure
=======================================  ======  ============================================
abstract against the DEF, as text        PASS    612 pins, 0 differ
abstract against the DEF, database       PASS    size, 612 pins and 655 shapes, M1-M7 blocked,
                                                 30 M8 straps covered
timing model pins against the abstract   PASS    610 signal pins, 0 differ
port slacks at the chip-side budgets     PASS    all positive, least +15.0 ps flat, +48.2 ps
                                                 top (``rec_tready`` setup)
check_setup on the top                   PASS    18 unconstrained outputs, the 18 that are
                                                 constant in the flat netlist
model against the flat netlist, inputs   PASS    within 0.6 ps setup, 1.7 ps hold
model outputs, no derate at the chip     FAIL    36.5 to 49.3 ps setup, 16.3 to 21.7 ps hold,
                                                 optimistic (tolerance 2.0 ps)
model, chip derate on its delay arcs     PASS    every interface within 3.4 ps tighter and
                                                 1.7 ps looser than flat
=======================================  ======  ============================================

The 18 constant outputs are ``scan_out[15:0]``, gated by ``scan_en``, and
``axil_bresp[0]`` and ``axil_rresp[0]``. The model has no arc to them, so the
chip sees them as unconstrained, where the flat netlist drives them from tie
cells.

Second read-back
----------------

The top SDC now puts the chip's SS derates on the model's instance
(``set_timing_derate -cell_delay -late 1.092`` and ``-early 0.95`` on
``u_engine``), and the comparison allows the model to read up to 5.0 ps tighter
than the flat timing but no more than 2.0 ps looser. ``make handoff-readback``
on route-12 (114 s) then passed, with the flat view on the hand-off netlist and
the router's extraction. Slacks in ps: flat, model with the chip at the mean
arrival, model with the chip at the reference pins, and the change::

  PASS check_setup: 18 items, 18 expected from the flat netlist (18 constant outputs)
  PASS win_ input   setup  143.0  142.6  142.9 (-0.0)  hold   42.2   84.2   43.4 (+1.2)  allowed -5.0 to +2.0
  PASS win_ output  setup  128.6  127.6  127.2 (-1.3)  hold  194.8  154.3  195.1 (+0.3)  allowed -5.0 to +2.0
  PASS cur_ input   setup  145.3  144.4  144.8 (-0.6)  hold   18.6   60.3   19.5 (+1.0)  allowed -5.0 to +2.0
  PASS cur_ output  setup  137.1  134.0  133.7 (-3.4)  hold  179.4  138.9  179.7 (+0.3)  allowed -5.0 to +2.0
  PASS rec_ input   setup   48.8   48.2   48.6 (-0.2)  hold   40.6   81.3   40.5 (-0.1)  allowed -5.0 to +2.0
  PASS rec_ output  setup  218.4  216.5  216.2 (-2.2)  hold   89.1   48.8   89.6 (+0.5)  allowed -5.0 to +2.0
  PASS axil_ input  setup  412.4  412.9  412.6 (+0.2)  hold   17.6   58.2   19.3 (+1.7)  allowed -5.0 to +2.0
  PASS axil_ output setup  634.8  633.0  633.2 (-1.5)  hold   95.2   56.2   95.2 (-0.0)  allowed -5.0 to +2.0
  PASS irq output   setup  690.3  688.7  689.0 (-1.3)  hold  154.0  114.9  153.9 (-0.1)  allowed -5.0 to +2.0
  handoff_readback: PASS

The first read-back, without the derate, is the failing input of this check: all
five output rows failed there. So did the top SDC with the other reading of the
budgets.

Integration notes
-----------------

Three statements of Dravite-VQE integration notes did not match what we read
back, and the notes were corrected: the timing models carry the derates in
their setup and hold arcs only, and the chip derates the model's delay arcs; in
the flat paths the reference pin's arrival is taken late for output setup and
early for output hold, with no reconvergence credit; and the M8 straps begin at
2.400 um (VSS) or 2.592 um (VDD) and end at 245.712, 245.960 or 247.590 um.

Not checked
-----------

- The TT and FF models and the shift mode. Hold is tightest at FF (+5.2 ps in
  signoff-06), and the early output arcs there are likely to be as optimistic.
- The chip router's access to the pins, which lie inside the whole-die M1 to M7
  obstructions of the abstract. No antenna figures are in the abstract.
- The GDS against the abstract, and the netlist's ports against the abstract
  (the flat session linked the netlist, and the model's pins match the
  abstract).
- The power pins of the model.
