eco-01: post-route ECO stage
============================

The ECO stage (``make eco``, flow/eco.tcl) runs on the routed database of every
build, between detailed routing and the final report. It extracts the parasitics
once and times each mode (``func`` and ``shift``) at the slow corner (SS, aged) and
the fast corner (FF) as sign-off does, in four sessions of their own
(flow/eco_check.tcl). Each session reads its mode's SDC with ``scan_en`` held and
clocks propagated. ASAP7 has a single rule set, so one extraction serves as maximum
RC at SS and minimum RC at FF.

A layout with no setup, hold, slew, capacitance or fanout miss passes through
unchanged, and ``6_1_fill.odb`` is a copy of ``5_route.odb``. Otherwise the misses
are repaired by sizing and buffering, with only the changed cells legalized (the
others are locked around detailed placement), the nets of every new, resized, moved
or reconnected cell lose their wires and are routed incrementally, the rows are
refilled, and the four views are timed again. The stage fails on any miss that it
leaves. The final report and the GDS now come from ``6_1_fill.odb``.

Clean layout
------------

On route-12 (commit c785ce9) the stage found nothing to repair::

    eco: before view func/slow  setup     23.2 ps     0 ends  hold     14.8 ps     0 ends  slew 0  cap 0  fanout 0
    eco: before view func/fast  setup    225.8 ps     0 ends  hold      2.0 ps     0 ends  slew 0  cap 0  fanout 0
    eco: before view shift/slow setup    873.3 ps     0 ends  hold     14.8 ps     0 ends  slew 0  cap 0  fanout 0
    eco: before view shift/fast setup    891.8 ps     0 ends  hold      2.0 ps     0 ends  slew 0  cap 0  fanout 0
    eco: clean layout, nothing changed

The stage takes about 12 s (extraction 3 s, the four views side by side 9 s). On
route-11, the trial layout, its final views were byte for byte equal to those of the
flow without the stage, and a second ``make eco`` reran nothing.

The stage reads a little less slack than sign-off. On route-11 it read +23.4 ps of
setup and +1.9 ps of hold, where sign-off (signoff-05) read +29.6 ps and +3.6 ps.
Both read the same SDC files and libraries, and the difference most likely lies in
the extraction. It has not been traced. It errs on the safe side.

Planted violation
-----------------

``make eco-demo`` copies the routed database into its own build folder, plants a
violation and runs the stage on the copy (flow/eco_plant.tcl). The plant tries the
weakest cell of the same kind on every combinational driver of the ten worst
``func`` paths at SS, takes the swap that loses most slack while the slew limits
still hold, and reroutes the driver's nets::

    eco_plant: rebuffer13338 INVx1_ASAP7_75t_L -> INVxp33_ASAP7_75t_L, func/slow setup 23.2 ps before, -10.1 ps after

The inverter drives two loads on the row sum of SAD lane 4, and its output slew
went to 104.5 ps. ``g_lane[4].u_lane.row_sum[10]`` missed setup. Repair swapped
three full adders on that path to SLVT rather than the inverter back, and 15 nets
were routed again::

    eco: 1 violations in the sign-off views, repairing
    eco: 3 cells resized, 0 added, 0 removed, 0 moved, 15 nets rerouted
    eco:   resized _081495_ FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL
    eco:   resized _103329_ FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL
    eco:   resized _111211_ FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL
    eco: repaired, and clean in all four views

Detailed routing ended with no violations. The whole demonstration took 71 s.

==========  ====================  =====================  ==================
View        Clean layout          Planted                After the ECO
==========  ====================  =====================  ==================
func/slow   +23.2 / +14.8 ps      -10.1 (1 end) / +14.8  +7.1 / +14.8 ps
func/fast   +225.8 / +2.0 ps      +225.8 / +2.0          +225.8 / +2.0 ps
shift/slow  +873.3 / +14.8 ps     +873.3 / +14.8         +873.3 / +14.8 ps
shift/fast  +891.8 / +2.0 ps      +891.8 / +2.0          +891.8 / +2.0 ps
==========  ====================  =====================  ==================

Each cell gives the setup and the hold slack. There were no slew, capacitance or
fanout misses in any view.

Other cases
-----------

These were run on copies of route-11 while the stage was written.

- A plant that took the swap losing most slack, slew misses and all, chose
  ``_096722_`` (INVx4_ASAP7_75t_SL to INVxp33_ASAP7_75t_SL). That gave -134.6 ps at
  62 endpoints and 13 slew misses in every view. Design repair resized the inverter
  to INVx2 and added one BUFx3, three nets were rerouted, and all four views came
  back to the clean figures.
- For hold, three hold buffers on ``cur_tdata`` inputs were bypassed by hand and
  their nets rerouted (FF hold -3.1 ps at three endpoints). With a hold margin of
  2 ps the repair also padded every narrow end, with 1,546 buffers, 438 resized
  cells and 3,818 rerouted nets. It still routed clean. The stage now repairs hold
  with a margin of -0.1 ps, which mended the same copy with five buffers and one
  resized cell (12 nets) to +6.8 ps at FF. The repair session keeps the slow
  corner's derates at the fast corner, so it reads hold about 4 ps worse than the
  FF view does.
- The failure path was seen twice. A copy of the stage with its repair commands
  taken out found the same four setup ends again after routing and stopped with
  FLW-1105. A view that cannot read its SDC stops the stage with FLW-1101.

Not checked
-----------

- Sign-off was not run on any ECO result. The figures above are the stage's own
  views.
- The GDS of a repaired layout was not streamed, and DRC beyond the router's own
  check, LVS and equivalence were not run on a repaired layout.
- An ECO's detailed route can stop on a pin without an access point (DRT-1231). It
  was not met here. The stage has no retry for it and would fail.
- Minimum pulse width is not counted in the views, and the views do not check that
  every net is annotated (161 unloaded full-adder ``CON`` pins have no extracted
  wire).
