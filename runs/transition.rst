transition: net transitions at the aged slow corner
====================================================

The transition report holds every net to the specification's limits, 60 ps on clock
nets and 120 ps on data nets, at SS with the ageing derate. It reads the limits from
the constraints that the flow uses (``constraints/func.sdc`` with
``SIGNOFF_ROLE=slow``), takes each net's worst pin transition, and prints the counts
and the worst ten nets of each class. The target is ``make transition-report``,
which takes the layout, netlist and SPEF as ``HANDOFF_DB``, ``HANDOFF_NETLIST`` and
``HANDOFF_SPEF``. It took about a minute.

We ran it on the placed design of commit 1844393 with the working tree's changes
(``build/flow/place/dravite_vqe.def``, sha256 ``9ff204f0...e8ef4fa41``). There is no
SPEF yet, so the wires are estimated from the placement with the platform's layer
RC values, and the report says so on every run. It was run as ``make -f tools/power.mk
transition-report``, with the defaults of the placed design.

Method
------

- The limits are taken from the timer's own copy of the constraints, written back
  with ``write_sdc``, so a limit set anywhere in the constraint files is seen. A
  missing design limit, a clock without a clock-path limit or a line that cannot be
  parsed fails the check.
- Clocks are propagated whatever the constraints say, so every clock net carries the
  transition its driver gives it. ``scan_en`` is left free (``VQE_SCAN_EN_FREE=1``)
  so that its buffer tree is measured too.
- A net is a clock net when any of its pins is in the clock network, which includes
  the outputs of the clock gates. Every other net is a data net.
- The transitions do not depend on the ageing derate, which scales delays only. The
  derate is still set, so the session times as sign-off does.

Results
-------

::

  INFO limits: data nets 120 ps, clock nets 60 ps (core_clk), 60 ps (ctrl_clk)
  INFO clock tree: none in this database, so every clock net is one unbuffered net per clock or clock gate
  PASS data_nets: 85701 nets, 0 over the limit, worst 102.1 ps against 120 ps on net20076 (g_lane[15].u_lane.difference[4][4]$_DFF_P_/SI)
  FAIL clock_nets: 30 nets, 30 over the limit, worst 7465.3 ps against 60 ps on _015746_ (u_aligner.aligned_first$_DFF_P_/CLK)
  INFO every transition above rests on estimated parasitics
  transition_report: FAIL (1 items)

===========  ======  =====  ==============  ===============================
class        nets    limit  over the limit  worst (estimated)
===========  ======  =====  ==============  ===============================
data nets    85,701  120    0               102.1 ps, lane 15 scan input
clock nets   30      60     30              7,465 ps, aligner gate output
===========  ======  =====  ==============  ===============================

The data nets pass with 18 ps to spare. The clock nets fail because the placed
database has no clock tree: ``core_clk`` reaches about 840 loads and the aligner's
clock gate about 3,000 registers, each through a single net. The check is expected to fail on them until the
clock tree is built, and the same command then judges the routed design.

Note that the timer of this OpenROAD never applies a ``-clock_path`` transition
limit. Its slew check uses the clock-path limit only on ideal clock pins, and it
skips ideal clock pins altogether, so with propagated clocks it holds the clock pins
to the 120 ps design limit (``report_check_types -max_slew`` lists them against
120 ps). Repair in the flow and the timer's own slew report will therefore not hold
the clock nets to 60 ps, and this report is the only check of that limit. The
clock tree settings must aim below 60 ps themselves.

Bad input
---------

A copy of the constraints with the data limit lowered to 90 ps fails the data
class::

  sed 's/^set_max_transition 120 \[current_design\]/set_max_transition 90 [current_design]/' \
    constraints/func.sdc > build/reports/bad/func_tight.sdc
  make -f tools/power.mk transition-report HANDOFF_SDC=build/reports/bad/func_tight.sdc \
    TRANSITION_DIR=build/reports/bad/transition_tight

  INFO limits: data nets 90 ps, clock nets 60 ps (core_clk), 60 ps (ctrl_clk)
  FAIL data_nets: 85701 nets, 92 over the limit, worst 102.1 ps against 90 ps on net20076 (g_lane[15].u_lane.difference[4][4]$_DFF_P_/SI)
  transition_report: FAIL (2 items)

A copy without the two clock-path limits fails as unreadable (``FAIL limits: no
clock-path set_max_transition for core_clk``), and a missing layout fails before the
tool starts (``FAIL read: no file build/flow/place/missing.def``). Each ended with
exit status 2 from make.

Not checked
-----------

- Extracted parasitics. Every figure rests on the placement estimate.
- The fast corner and the shift mode. The limits are stated for the aged slow corner.

Routed layout
-------------

On route-04 with its extracted parasitics (``build/flow/final``, DEF sha256
``e34b42d11d743770...``), at SS with ageing, both classes pass::

  PASS data_nets: 91508 nets, 0 over the limit, worst 89.8 ps against 120 ps
  PASS clock_nets: 541 nets, 0 over the limit, worst 49.6 ps against 60 ps on clknet_4_2__f_core_clk

The fast corner and the shift mode are still not checked.
