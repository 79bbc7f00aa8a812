idle_power: idle against sustained standard-cell power
=======================================================

The specification limits the standard-cell power of the idle run (streams stalled,
registers set) to 15% of that of the sustained run. The check simulates the netlist
through the testbench's ``+test=idle`` and ``+test=workload`` runs, takes the
activity of the design over each run's window, and reports internal, switching,
leakage and total power of the standard cells in OpenROAD. The SRAMs are left out of
every standard-cell figure and shown beside them. The target is ``make
idle-power-report``, and it took 11 minutes (7 of them in simulation).

We ran it as ``make -f tools/power.mk idle-power-report`` on the placed design of
commit 1844393 with the working tree's changes (netlist
``build/flow/place/dravite_vqe.v``, sha256 ``22b3a750...5b9c0949``, with its DEF
``9ff204f0...e8ef4fa41``). There is no SPEF yet, so the wires are estimated from the
placement, and every figure below is an estimate on that account too.

Method
------

- Each run is simulated twice on the netlist, with the PDK's cell models and the
  project's SRAM and clock-gate models, at the core period of 0.9091 ns. The first
  run is whole and must end in ``BENCH PASS``. It prints the window
  (``idle_start_ns`` to ``idle_end_ns``, ``workload_start_ns`` to
  ``workload_end_ns``). The second run stops at the window's end, and the simulator
  writes the activity (SAIF) of ``vqe_tb.dut`` from the window's start, by its own
  command-line options. The testbench writes no file.
- Registers without reset start from a seeded random state rather than unknown, by
  an option of the simulator that the make include sets.
- The SAIF lists nets, so every pin of a net takes the net's toggle density and duty.
  A design net without activity fails the check above 0.1% of the nets.
- Power is taken at the typical corner (TT), where sign-off takes it, because power
  for the chip budget is quoted there and the SRAMs have a typical view only. The
  slow corner is shown for information.
- Standard-cell power is the design total less the power of the seven SRAM
  instances.

Results
-------

===================  ===================  ========================
figure               idle                 workload
===================  ===================  ========================
window               316 to 20,312 ns     751 to 64,943 ns (whole)
cycles               22,000               70,600
nets annotated       85,731 of 85,731     85,731 of 85,731
internal             1.800 mW             22.330 mW
switching            0.103 mW             13.700 mW
leakage              0.137 mW             0.127 mW
total                1.992 mW             36.220 mW
SRAMs (left out)     15.708 mW            20.180 mW
===================  ===================  ========================

::

  PASS idle_ratio: idle 1.992 mW is 5.5% of sustained 36.220 mW (limit 15%, TT corner)
  INFO every figure above rests on estimated parasitics
  idle_power: PASS

At the slow corner (``POWER_CORNER=SS``, same activity) leakage grows to 1.157 mW
idle and 1.057 mW sustained, and the ratio to 9.4% (2.692 of 28.550 mW), which
still passes. Idle power is almost all clock-pin power of the registers that are not
behind a lane or unit clock gate.

The workload window was taken whole, so it is not shortened. In the idle window
61,332 nets are unknown for the whole window, because the lanes and memories are
never written in that run. They hold still, so their power is leakage at an assumed
duty of 0.5. In the workload window 864 nets are unknown for at most a third of it.
Toggles to or from an unknown value are not counted.

The SRAMs draw 15.7 mW in idle, 78% of their sustained figure. Their Liberty view
charges clock-pin power at every edge whether or not the memory is enabled, and
their clocks are not gated. This is outside the specification's limit, but it is
most of the block's idle power.

A first analysis failed on 95 design nets without activity. The flow had rewritten
the placed DEF between the simulation and the analysis, so the two no longer named
the same nets. The activity run now copies the layout, netlist and SPEF it simulates
into its folder, and the analysis reads that copy.

Bad input
---------

The idle activity was copied with the 18 lane clock nets (the lane gates' ``GCLK``
outputs) given the toggles of ``core_clk``, as if the lanes were never gated::

  nets=$(grep -A1 'u_cg_lane\.u_icg ' build/reports/idle_power/netlist.v \
    | sed -n 's/.*\.GCLK(\([^)]*\)).*/\1/p' | tr '\n' ' ')
  clock=$(sed -n 's/^(core_clk \(.*\))$/\1/p' build/reports/idle_power/idle.saif)
  awk -v nets="$nets" -v clock="$clock" 'BEGIN {split(nets, list, " "); for (i in list) lane[list[i]] = 1}
    $1 ~ /^\(/ && (substr($1, 2) in lane) {print "(" substr($1, 2) " " clock ")"; next} {print}' \
    build/reports/idle_power/idle.saif > build/reports/bad/idle_lanes_clocked.saif
  make -f tools/power.mk idle-power-report POWER_IDLE_SAIF=build/reports/bad/idle_lanes_clocked.saif \
    POWER_WORKLOAD_SAIF=build/reports/idle_power/workload.saif \
    POWER_ANALYSIS_DIR=build/reports/bad/power_lanes_clocked

  INFO idle     standard cells: internal 10.000 mW, switching 1.790 mW, leakage 0.127 mW, total 11.892 mW (SRAMs 15.708 mW left out)
  FAIL idle_ratio: idle 11.892 mW is 32.8% of sustained 36.220 mW (limit 15%, TT corner)
  idle_power: FAIL (1 items)

Make ended with exit status 2.

Not checked
-----------

- Extracted parasitics and the routed netlist. The same target takes them through
  ``HANDOFF_NETLIST`` and ``HANDOFF_SPEF``.
- The clock tree, which does not exist yet. Its trunk runs in idle too, so the
  ratio will rise once it is built.
- Glitch power. The simulation has no delays.

Routed layout
-------------

On route-04 with its extracted parasitics (netlist sha256 ``93049e5d04dd1585...``),
both gate-level runs passed the testbench, every design net carried activity, and
the ratio passes with the clock tree in::

  INFO idle     standard cells: internal 2.400 mW, switching 0.783 mW, leakage 0.177 mW, total 3.392 mW (SRAMs 15.708 mW left out)
  INFO workload standard cells: internal 32.880 mW, switching 17.700 mW, leakage 0.147 mW, total 50.770 mW (SRAMs 21.630 mW left out)
  PASS idle_ratio: idle 3.392 mW is 6.7% of sustained 50.770 mW (limit 15%, TT corner)

The clock tree took the idle figure from 1.99 to 3.39 mW, since the trunk and the
ungated leaves toggle in idle too. The SRAMs draw 15.7 mW in idle, because their
clocks are not gated and their view charges clock-pin power on every edge; that is
outside the standard-cell limit and is reported beside it. The figures rest on the
SRAMs' typical-only views and are estimates.

