sram-gates-function: function checks of the per-SRAM clock gates
=================================================================

Each SRAM wrapper (``vqe_sram_*``) now holds its own ``vqe_clock_gate`` on the
free-running ``core_clk``, with ``ce`` as the enable and ``scan_en`` as the test
enable, and the macro's clock pin is on the gated clock. The row-above and tile
buffers moved from the weighting and pooling clocks to ``core_clk``, and their
``ce`` is ANDed with the unit gate's enable (``clock_open``), so they are
accessed at the same edges as before. These runs are on the RTL of 2e41ccc,
which is release 1.0 (2e64d84) with that change, at the default 18 lanes unless
a lane count is given.

The SRAM read check
-------------------

The SRAM models drive the inverse of the last word read after an edge with
``ce_in`` low, so a unit that took read data in any cycle but the one after the
read took a wrong word. With the gated clock the macro sees no such edge and its
read data holds until the next access, so that check no longer works. The new
file ``tb/vqe_sram_read_check.sv`` binds a checker into ``dravite_vqe`` for each
macro, at the register that takes its read data:

==================  ========================  =======================================
macro               register                  take
==================  ========================  =======================================
S0, S1              source read registers     every edge of ``source_read_clk``
E0, E1              encoded read registers    every edge of ``encoded_read_clk``
block buffer        ``block_word``            every edge of ``read_clk``
row-above buffer    ``up_x``, ``up_y``        weighting clock with ``up_read_pending``
tile buffer         ``previous_sum``,         pooling clock with ``read_valid``, not
                    ``previous_count``        counted when ``read_first``
==================  ========================  =======================================

A take fails (``SRAM READ LATE``) unless the macro's clock pin rose at the
previous ``core_clk`` edge with ``ce_in`` high and ``we_in`` low. A take after a
write therefore fails, although the models then read the old word. No unit takes
data after a write, and every take in the ten runs followed a read. The first
block of a tile loads the tile register without a read, but its update starts
from 0, so that load is counted as discarded. For the row-above and tile
registers a change at an edge without the load condition also fails
(``SRAM READ STRAY``), so a load that the take condition misses is caught.
Edges while the core reset is asserted, where the gates are forced open, are
counted apart and not checked. A checker whose macro was read but which saw no
take fails at the end of the run (``SRAM READ UNCHECKED``).

``make sram-read-check`` runs the ten runs of the design description with the
checker compiled in. Every run passed, with 0 late and 0 stray takes. In the
workload run every read was taken once:

==================  ======  ======  ==========================
checker             reads   takes   takes in all ten runs
==================  ======  ======  ==========================
window bank S0      34,560  34,560  220,333
window bank S1      34,560  34,560  220,333
window bank E0      34,560  34,560  220,229
window bank E1      34,560  34,560  220,229
block buffer        65,280  65,280  416,082
row-above buffer    80      80      527
tile buffer         110     110     599
==================  ======  ======  ==========================

The run of the core reset has reads that a reset cut off (41,487 reads and
41,485 takes on S0). The idle, axil and errors runs read neither the row-above
nor the tile buffer, because their frames are a single block.

Planted faults
--------------

``make sram-read-check-test`` applies each patch of ``tests/sram/`` to a copy of
the RTL under ``build/sram/read_check_test/`` and passes only if the checker
then fails with the expected line. All five were caught:

========================  ===============================  ============  ===================
case                      change                           testbench     checker
========================  ===============================  ============  ===================
block-late                block buffer read register       BENCH FAIL    3,960 late
                          clocked one cycle late
block-after-write         that register also clocked       BENCH PASS    1,920 late
                          after a write
row-above-late            upper vector taken two cycles    BENCH PASS    80 late
                          after the read
row-above-untaken         upper vector never taken         BENCH FAIL    0 takes, unchecked
row-above-every-edge      ``up_y`` loaded at every edge    BENCH PASS    13 stray (run small)
========================  ===============================  ============  ===================

::

  block-late: caught, ERROR: tb/vqe_sram_read_check.sv:62: SRAM READ LATE block buffer (fakeram7_64x256): read data taken in cycle 253, last macro edge in cycle 251 was a read
  block-after-write: caught, ERROR: tb/vqe_sram_read_check.sv:65: SRAM READ LATE block buffer (fakeram7_64x256): read data taken in cycle 139, last macro edge in cycle 138 was a write
  row-above-late: caught, ERROR: tb/vqe_sram_read_check.sv:62: SRAM READ LATE row-above buffer (fakeram_256x64): read data taken in cycle 24304, last macro edge in cycle 24302 was a read
  row-above-untaken: caught, ERROR: tb/vqe_sram_read_check.sv:97: SRAM READ UNCHECKED row-above buffer (fakeram_256x64): 80 reads and no take
  row-above-every-edge: caught, ERROR: tb/vqe_sram_read_check.sv:83: SRAM READ STRAY row-above buffer (fakeram_256x64): register loaded in cycle 25993 without its load condition

Three of the five pass the testbench, which shows what the gated clock took
from it. The stray-load rule was added after the first form of the checker
passed row-above-every-edge. That case needs a second frame, because in the
first frame row 0 reads nothing and the write's old word is unknown, and later
rows write the word they read. It runs ``+test=small``.

Testbench at 17, 18 and 24 lanes
--------------------------------

The locked testbench passed all ten runs at 17 (``make sim-lanes17``), 18
(``make sim-lanes18``) and 24 lanes (``make sim-lanes24``). The same thirty
runs on the RTL of 2e64d84 gave logs that are identical line for line except for
the simulator's warnings, so the records, the figures and the SRAM access
counts are unchanged:

======  ==================  ==================  ===================
lanes   cycles per block    record latency      runs passed
======  ==================  ==================  ===================
17      562 (562 before)    13 (13 before)      10 of 10
18      594 (594 before)    14 (14 before)      10 of 10
24      466 (466 before)    14 (14 before)      10 of 10
======  ==================  ==================  ===================

Sign-off function groups
------------------------

``signoff run signoff/dravite_vqe.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/benchdev`` ended in SIGNOFF PARTIAL with all five groups
passed::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 47 s
  PASS  bench        14 of 14 items passed, 223 s
  PASS  coverage     3 of 3 items passed, 226 s
  PASS  mutants      2 of 2 items passed, 764 s
  mutants all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  mutants control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

========================  ==========================  ==========================
figure                    release 1.0                 gated SRAM clocks
========================  ==========================  ==========================
lines covered             99.891% (920 of 921)        99.891% (920 of 921)
branches covered          98.966% (383 of 387)        98.966% (383 of 387)
mutants caught, all       26 (signoff-06),            26 of 30
                          27 (signoff-07) of 30
mutants caught, control   20 of 20                    19 of 20
========================  ==========================  ==========================

The draw holds the same 54 mutants as the full-record run of signoff-03. Three
read differently because their nets have new names: the SRAM wrappers' nets are
now named after the gate (19, the row-above clock inverted, and 20, the tile
``ce`` inverted, both still caught), and the old survivor 13, ``SE`` of lane 2's
gate stuck at 1, is now number 15 and named after another alias of
``scan_en``. Survivors 4, 15, 29 and 30 of the "all" draw are those of release
1.0. Mutant 13 (now 15) stays unproved, as in the mutants record.

One verdict changed. Control mutant 95 loads ``up_y`` at every edge instead of
with ``up_read_pending``, and now survives. Release 1.0's models caught it with
the inverse word. With the gated clock the row-above data holds from the read
until the next access, which is the block's own write at the same address, and
that write's old word is the word read. So ``up_y`` changes outside a take
only in blocks without an upper neighbour, where it is not used. We found no
port sequence that shows the mutant, and it is not proved equivalent. The
checker's stray-load rule catches it
(row-above-every-edge above), but the checker is not in the sign-off bench, so
the sign-off count stays at 19 of 20, above its bar of 70%.

Mutant proofs
-------------

The first run of ``make mutant-proofs`` on the new RTL failed on proof 29,
which did not elaborate::

  vqe_sram_128x64.sv:18:3: error: unknown module 'vqe_clock_gate'
  mutant 29: NOT PROVED (build/mutants/29/proof.log)

The pooling harness (``tests/mutants/pooling_reset_proof.sv``) lacked the three
new ports of ``vqe_pooling`` (``core_clk``, ``clock_open``, ``test_enable``),
and its file list lacked the clock gate and the cell model. The harness now
ties ``core_clk`` to its clock, leaves ``clock_open`` free and shared by both
copies, and holds ``test_enable`` at 0, and ``mutant_29_files`` names
``rtl/vqe_clock_gate.sv`` and ``tb/models/ICGx2_ASAP7_75t_L.sv``. A free
``clock_open`` with the unit's clock running at every edge allows more than the
design does, where the unit's clock stops when ``clock_open`` is low, so the
proof still covers the design. ``make mutant-proofs`` then passed in 3 min 14 s::

  mutant 4: proved
  mutant 4-rows: proved
  mutant 13-context: proved
  mutant 29: proved
  mutant 30: proved

The pooling control (pooling-control) still ended in a counterexample in a copy
of the fixed harness::

  SBY 23:12:38 [proof] summary:   failed assertion pooling_reset_proof._witness_.check_317 at pooling_reset_proof.sv:135.7-135.61 step 2

Not checked
-----------

- The checker's take conditions come from reading the RTL. The stray-load rule
  covers the row-above and tile registers only. The read registers load at
  every edge of their gated clock, and the checker follows that clock.
- Edges during a core reset are not checked, nor what a unit does with a word
  loaded there.
- The checker runs in the simulator only, not in Verilator and not on netlists.
- The other proofs' controls (``make mutant-controls``) were not run again on
  this RTL. Timing of the new gate enables and idle power are in the layout's
  records, not here.
