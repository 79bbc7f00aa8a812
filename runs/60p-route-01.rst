60p-route-01 and 60p-route-02: the UHD 60p derivative's layout
==============================================================

The derivative is the 50p block's RTL at 21 lanes, built by ``make final
VARIANT=60p`` from synthesis to GDS on the 50p block's outline, pins, grid,
spare-cell grid and clock structure, at the flow's eight threads (Dravite-VQE
plan, section UHD 60p derivative). Nothing in the flow configuration changed for
it.

60p-route-01 (commit b4443bf, final DEF sha256 ``dc67230b...aaedc0b``) was the
first attempt. A scratch build from commit 96be5bf with ``LANES=21`` had given the
same DEF byte for byte. Its full sign-off, 60p-signoff-01 (``signoff run
signoff/dravite_vqe_60p.toml --record``, 54 minutes at eight jobs on a shared
machine), failed one item::

  FAIL  electrical   12 of 13 items passed, 739 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_araddr[6]
  SIGNOFF FAIL dravite_vqe_60p (not signed off): 27 passed; failed: electrical

The placed netlist already had ``axil_araddr[6]`` on an ``OR3x1`` and an
``AND4x2`` with no buffer. The flow buffers all 471 inputs before global
placement, as it does for the 50p block, and the timing repair of the
timing-driven placement took this one out again. The 50p block's netlist keeps
every port buffer, so this had not shown before.

The fix is in the ECO stage (commit f879f0d). It now counts every port that meets
logic with no buffer or inverter as a violation, inserts a ``BUFx3`` of the flow's
port type beside each such input's pin, routes the two changed nets incrementally
and checks the ports again. On the derivative it gave::

  eco: before ports: 1 with logic and no buffer axil_araddr[6]
  eco: 0 cells resized, 1 added, 0 removed, 0 moved, 2 nets rerouted
  eco:   added eco_port_buffer_axil_araddr_6_31958 BUFx3_ASAP7_75t_SL
  eco: after view func/slow  setup     37.4 ps     0 ends  hold     11.0 ps     0 ends  slew 0  cap 0  fanout 0
  eco: after view func/fast  setup    250.6 ps     0 ends  hold      4.2 ps     0 ends  slew 0  cap 0  fanout 0
  eco: after ports: 0 with logic and no buffer
  eco: repaired, and clean in all four views

That layout is 60p-route-02 (commit f879f0d, final DEF sha256
``8f4df52c...9d0328``), the derivative that is signed off. On the 50p block the
stage reports ``before ports: 0`` and passes the layout through unchanged: a
clean build of f879f0d gave route-16's DEF, ``195f3149...5b1e2df``.

Figures
-------

The derivative's columns are from 60p-route-02 and the layout checks, hold
classes and ECO stage on it, and from 60p-signoff-01 where marked (the port
buffer moved no sign-off figure by more than the last digit shown).

=========================================  ==============  ==============
Figure                                     route-16 (50p)  60p-route-02
=========================================  ==============  ==============
lanes                                      18              21
cells at synthesis (flow's synthesis)      60,199          68,217
registers at synthesis                     14,827          16,781
setup slack at placement (estimate)        +21.3 ps        +11.6 ps
setup slack, ECO view func SS aged         +29.6 ps        +37.4 ps
hold slack, ECO view func FF               +2.8 ps         +4.2 ps
global route, edges over the reserve       2 (0 short)     2 (0 short)
standard cells (layout checks)             84,400          95,355
standard-cell area, taps included          12,574.2 um2    14,190.3 um2
utilization, macros included               51.8%           55.8%
SLVT share, with / without spares          5.4% / 5.5%     5.9% / 6.0%
spare clusters / cells / area              137 / 2,466     137 / 2,466
spare share of standard-cell area          2.14%           1.90%
worst distance to a whole cluster          19.55 um        19.55 um
hold buffers, all                          2,189           2,546
  register to register                     444             871
  SRAM data and address inputs             869             805
  ports                                    843             831
  shift inputs and chains in front         33              39
=========================================  ==============  ==============

Register-to-register hold buffers doubled with 13% more registers, and the SRAM
and port classes fell a little. We did not trace which register pairs took the
new buffers, so the cause is open. The worst hold at FF in sign-off moved from the scan inputs to
``axil_wdata[1]`` into the register bank's write register (+3.1 ps in
60p-signoff-01).

Setup at SS with ageing is +37.4 ps in sign-off (60p-signoff-01), on lane 3's
row tree (``g_lane[3].u_lane.difference[9][1]`` to ``row_sum[10]``), the kind of
path that bound release 1.1. None of the broadcasts that grow with the lane count
(Dravite-VQE plan, section UHD 60p derivative) is among the worst paths.

Sign-off of 60p-route-02
------------------------

60p-signoff-02 is ``signoff run signoff/dravite_vqe_60p.toml --record`` on
60p-route-02 at commit a383377, with the clock reference of that layout (48
minutes at twelve jobs)::

  PASS  electrical   13 of 13 items passed, 739 s
  PASS  slack        36 of 36 items passed, 757 s
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dravite_vqe_60p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS aged is +37.4 ps and hold at FF +3.1 ps in both modes, the power on
the workload 88.29 mW at TT and the static drop 0.94% on VDD and 0.88% on VSS.
Sign-off's size check counts 67,607 cells, buffers and ties aside, against the
134,000 planned. Mutants: 28 of 30 over all modules and 19 of 20 in control logic.

Not run on 60p-route-01
-----------------------

The project's reports (clock, transition, idle power, scan shift, four-state,
SRAM read check, UHD frame) ran on 60p-route-01 and passed; they ran again on
60p-route-02 in the release run, whose figures the README gives.
