idle_power: idle against sustained power, standard cells and SRAMs
===================================================================

The idle-power report simulates the routed netlist through the testbench's
``+test=idle`` and ``+test=workload`` runs, takes the activity of the design over
each run's window, and reports power at the typical corner in OpenROAD. It judges
three figures:

===============  ==============================================================  ===========================
item             figure                                                          limit (make variable)
===============  ==============================================================  ===========================
``idle_ratio``   idle standard-cell power against sustained standard-cell power  15% (``POWER_LIMIT_PCT``)
``sram_idle``    power of the seven SRAMs together in the idle run               1.0 mW (``POWER_SRAM_LIMIT_MW``)
``block_ratio``  idle power of the whole block against sustained                 15% (``POWER_BLOCK_LIMIT_PCT``)
===============  ==============================================================  ===========================

The first is the specification's limit and has been judged since the placed
design. The two SRAM lines were added for release 1.1, which gates each SRAM's
clock when the memory is not accessed. Each SRAM's own figure and the sustained
SRAM and whole-block figures are printed beside them. The target is ``make
idle-power-report`` with the layout, netlist and SPEF given as ``HANDOFF_DB``,
``HANDOFF_NETLIST`` and ``HANDOFF_SPEF`` (as ``make signoff`` gives them). It takes
about 11 minutes, 5 of them in simulation.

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
- The activity run copies the layout, netlist and SPEF that it simulates into its
  own folder, and the analysis reads that copy, so a flow run in between cannot
  part them.
- Power is taken at the typical corner (TT), where sign-off takes it, because power
  for the chip budget is quoted there and the SRAMs have a typical view only.
- The whole block is the design total. Standard-cell power is the design total less
  the power of the seven SRAM instances.
- Every SRAM must appear in the power report with all four figures and leakage
  above zero, and the design must hold exactly ``POWER_SRAM_COUNT`` (7) of them.
  Otherwise the report fails, because an SRAM whose view has lost its power tables
  would read as drawing nothing.

Release 1.0 and release 1.1
---------------------------

The release 1.0 column comes from one run of the report as it now stands, with its
SRAM lines, on route-12, the release 1.0 routed layout (``build/flow/final``, the
layout of commit c785ce9, which signoff-08 rebuilt byte for byte from 200b460). Its
DEF has sha256 ``05d25c63ba128577...``, the one that signoff-06 judged, the netlist
``8471cda2c0e596e2...`` and the SPEF ``8a35164a3a2a87ac...``. It ran after the
release, in two steps and with its own output folder. The activity step ran on the
working tree of commit 2e64d84 (``v1.0``) and the analysis on that of 2e41ccc, with
the report's changes not yet committed. Neither commit changes what the report
reads, because the layout comes from ``build/flow/final``::

  make idle-power-activity POWER_DIR=build/reports/idle_power_r10 \
    HANDOFF_DB=build/flow/final/dravite_vqe.def HANDOFF_NETLIST=build/flow/final/dravite_vqe.v \
    HANDOFF_SPEF=build/flow/final/dravite_vqe.spef
  make idle-power-report POWER_DIR=build/reports/idle_power_r10 (same HANDOFF_ variables) \
    POWER_IDLE_SAIF=build/reports/idle_power_r10/idle.saif \
    POWER_WORKLOAD_SAIF=build/reports/idle_power_r10/workload.saif

The activity took 5 minutes and the analysis 6.5. The whole idle and workload runs
ended in ``BENCH PASS``, and both window runs ended at their windows. The standard-cell figures are those that the README and signoff-08 quote
for release 1.0.

The release 1.1 figures come from the same targets on route-14, the release
layout with the SRAM clock gates (commit bd5ee54's build, run at commit 2db37e8
with ``make idle-power-report`` and the final views of ``build/flow/final``, as
``make signoff`` passes them; 15 minutes with sign-off running beside it). Both
whole runs ended in ``BENCH PASS``. route-13, the same design with moved pins,
gave the same judged figures to the report's precision (its idle standard cells
split 2.500 / 0.781 / 0.177 mW into internal, switching and leakage, route-14's
2.500 / 0.777 / 0.187 mW).

=================================  ======================  ======================
figure (TT)                        release 1.0, route-12   release 1.1
=================================  ======================  ======================
idle window                        316 to 20,312 ns        316 to 20,312 ns
workload window (whole)            751 to 64,943 ns        751 to 64,943 ns
design nets annotated              87,760 of 87,760        87,448 of 87,448
idle, standard cells               3.492 mW                3.457 mW
sustained, standard cells          49.970 mW               49.605 mW
standard cells, idle / sustained   7.0%                    7.0%
idle, SRAMs                        15.708 mW               0.903 mW
sustained, SRAMs                   21.630 mW               9.795 mW
idle, whole block                  19.200 mW               4.360 mW
sustained, whole block             71.600 mW               59.400 mW
whole block, idle / sustained      26.8%                   7.3%
verdict                            FAIL (2 items)          PASS
=================================  ======================  ======================

Each SRAM in the idle run (release 1.0's sustained run gives 3.090 mW for each):

=====================================  ================  ================  ==============
SRAM                                   view              release 1.0       release 1.1
=====================================  ================  ================  ==============
``u_block_buffer.u_sram.u_sram``       fakeram7_64x256   3.090 mW          0.129 mW
``u_window_buffer.u_bank_e0.u_sram``   fakeram_256x128   3.090 mW          0.129 mW
``u_window_buffer.u_bank_e1.u_sram``   fakeram_256x128   3.090 mW          0.129 mW
``u_window_buffer.u_bank_s0.u_sram``   fakeram_256x128   3.090 mW          0.129 mW
``u_window_buffer.u_bank_s1.u_sram``   fakeram_256x128   3.090 mW          0.129 mW
``u_pooling.u_tile.u_sram``            fakeram7_128x64   0.129 mW          0.129 mW
``u_weighting.u_row_above.u_sram``     fakeram_256x64    0.129 mW          0.129 mW
=====================================  ================  ================  ==============

In release 1.1's sustained run the SRAMs draw 1.650 mW for each window bank,
2.920 mW for the block buffer and 0.137 and 0.138 mW for the row-above and tile
buffers, 9.795 mW in all, against 21.630 mW with free-running clocks. In the idle
run every macro draws its leakage alone. The judged lines on route-14::

  PASS idle_ratio: idle 3.457 mW is 7.0% of sustained 49.605 mW (limit 15%, TT corner)
  PASS sram_idle: idle 0.903 mW over 7 SRAMs (limit 1.0 mW, TT corner), sustained 9.795 mW
  PASS block_ratio: idle 4.360 mW is 7.3% of sustained 59.400 mW, standard cells and SRAMs (limit 15%, TT corner)
  idle_power: PASS

The report's judged lines on route-12::

  PASS idle_ratio: idle 3.492 mW is 7.0% of sustained 49.970 mW (limit 15%, TT corner)
  FAIL sram_idle: idle 15.708 mW over 7 SRAMs (limit 1.0 mW, TT corner), sustained 21.630 mW
  FAIL block_ratio: idle 19.200 mW is 26.8% of sustained 71.600 mW, standard cells and SRAMs (limit 15%, TT corner)
  idle_power: FAIL (2 items)

Make ended with exit status 2. This is the expected verdict for release 1.0, and it
is the first bad input of the SRAM lines. The SRAM views charge 2.96 mW of
clock-pin power at 1.1 GHz on every edge, whether or not the memory is enabled, and
in release 1.0 every SRAM clock but those of the pooling tile and the weighting row
runs through the idle run. Idle standard-cell power is almost all clock-pin power of
the registers that are not behind a lane or unit clock gate, with the clock trunk.

Note that the seven SRAMs leak 0.903 mW between them (0.129 mW each) at TT, so
``sram_idle`` leaves about 0.1 mW for clock-pin power. That is about 3% of the edges
of one SRAM over the idle window.

In the idle window 61,015 nets are unknown for part of it, because the lanes and
memories are never written in that run. They hold still, so their power is leakage
at an assumed duty of 0.5. In the workload window 863 nets are unknown for part of
it. Toggles to or from an unknown value are not counted.

Bad inputs
----------

SRAM view without power. A copy of the platform where ``fakeram_256x64`` (the
weighting row's SRAM) has lost its ``internal_power`` groups and its
``cell_leakage_power`` was given as ``HANDOFF_PLATFORM``, with route-12's activity::

  make idle-power-report POWER_DIR=build/reports/idle_power_r10 (same HANDOFF_ and SAIF variables) \
    HANDOFF_PLATFORM=$PWD/build/reports/idle_power_r10_bad/platform \
    POWER_ANALYSIS_DIR=build/reports/idle_power_r10_bad/no_sram_power

  INFO idle     SRAM u_pooling.u_tile.u_sram (fakeram7_128x64): internal 0.000 mW, leakage 0.129 mW, total 0.129 mW
  FAIL sram_power: idle run: no leakage for u_weighting.u_row_above.u_sram (fakeram_256x64), its view has no power data
  idle_power: FAIL (1 items)

Make ended with exit status 2. The timer's own report gave that SRAM 0 mW in every
column, which the earlier report would have added up as a true figure.

SRAM count. The same inputs with ``POWER_SRAM_COUNT=8`` stop before any power is
taken::

  FAIL srams: 7 instances of fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64, 8 expected
  idle_power: FAIL (1 items)

Lanes clocked in idle. This one ran on the placed design of commit 1844393 with the
earlier report, which judged the standard cells only. The idle activity was copied
with the 18 lane clock nets (the lane gates' ``GCLK`` outputs) given the toggles of
``core_clk``, as if the lanes were never gated::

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

Earlier runs
------------

The standard-cell line was first run on the placed design of commit 1844393, with
wires estimated from the placement (idle 1.992 mW against 36.220 mW sustained,
5.5%), and then on route-04 with its extracted parasitics (3.392 mW against
50.770 mW, 6.7%). The clock tree took the idle figure from 1.99 to 3.39 mW, since
the trunk and the ungated leaves toggle in idle too. At the slow corner
(``POWER_CORNER=SS``, placed design) leakage grew to 1.157 mW idle and the ratio to
9.4%.

A first analysis of the placed design failed on 95 design nets without activity.
The flow had rewritten the placed DEF between the simulation and the analysis, so
the two no longer named the same nets. Since then the activity run keeps its own
copy of the layout, as described under Method.

Not checked
-----------

- Glitch power. The simulation has no delays.
- The SRAM figures rest on the SRAMs' typical-only views, which charge the same
  3.09 mW per clocked SRAM whatever its size, so every figure that includes the
  SRAMs is an estimate.
- The slow corner on route-12. It was run on the placed design only.
