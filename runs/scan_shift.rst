scan_shift: shift through every chain of the placed netlist
============================================================

We shifted a random pattern through all 16 chains of the placed, scan-stitched
netlist at 18 lanes (``build/flow/place/dravite_vqe.v``, sha256 ``e09ca100...85b44f``,
commit ed89e72 with the working tree's changes). Both clocks ran at 100 MHz with
``scan_en`` held high. The target is ``make scan-shift-sim``, and it took about 6 s.
The run passed.

Method
------

- The chains are traced in the netlist itself. The trace starts at each ``scan_out``
  pin and goes back through the output AND gate, buffers, inverters and every
  ``QN`` to ``SI`` link to the ``scan_in`` pin of the same index. It gives the length
  of each chain and its inversion (one for every SDFH stage and every inverter).
- The same trace checks that every scan flop is in exactly one chain, that ``SE`` of
  every scan flop and of every clock gate comes from ``scan_en`` without inversion,
  and that no chain mixes the clocks. The flow's own chain list is then compared
  row by row (clock, count, first and last flop).
- The testbench drives every chain at once with a random stream of the chain length
  plus 64 bits and shifts on until the whole pattern has come out. Each output bit is
  compared with the input bit delayed by the chain length, inverted for an odd
  chain. A single mismatch fails the run.
- ``scan_out`` must be 0 with ``scan_en`` low, from the unknown power-up state for 4
  cycles and again for 16 cycles after the shift.
- The standard cells are the PDK's Verilog models. The PDK ships them for RVT
  only, so they are renamed for the LVT and SLVT cells of the netlist, and their
  specify blocks are removed. The project's clock gate and SRAM models replace the
  PDK's. Every flop output gets a 10 ps clock-to-output delay, so that a flop behind
  a clock gate or a deeper clock branch still samples the old value of its
  neighbour in a zero-delay run.

Results
-------

The trace found 14,823 scan flops, all in chains, and 28 clock gates, all with
``SE`` on ``scan_en``. It agreed with the flow's chain list.

======================  ========  =====  =========  =============  ==========
chains                  clock     flops  inversion  bits compared  mismatches
======================  ========  =====  =========  =============  ==========
0, 3, 7, 11             core_clk  963    1          1,027 each     0
1, 2, 4-6, 8-10, 12-14  core_clk  964    0          1,028 each     0
15                      ctrl_clk  367    1          431            0
======================  ========  =====  =========  =============  ==========

``scan_out`` stayed 0 in all 20 cycles with ``scan_en`` low, and the last line of the
log is ``PASS``.

Bad inputs
----------

Two faults made on purpose show that the check fails:

- ``SE`` of the lane 0 clock gate tied low. The trace reports ``FAULT 1 clock gates
  have SE off scan_en``, and in the simulation chains 4 to 9, which pass through
  lane 0, gave 6,167 mismatches (``scan_out = x``). FAIL.
- The inversion of chain 15 flipped in the chain table. All 431 bits were wrong.
  FAIL.

The first is the failing case of the design review's DR-6. The lane's enable flop
holds passing chain bits in shift, so with the test enable low the lane's clock is
unknown and its chain segments lose their data. It was made and run with::

  sed -e '/\\g_lane\[0\]\.u_cg_lane\.u_icg /,/;/s/\.SE([^)]*)/.SE(1'"'"'b0)/' \
    build/flow/place/dravite_vqe.v > build/checks/bad/lane0_gate_se_low.v
  make -f tools/checks.mk scan-shift-sim NETLIST=build/checks/bad/lane0_gate_se_low.v

Not checked
-----------

- Shift timing. The simulation has no delays, so hold and setup on the shift paths
  are left to the timing sign-off in the shift mode.
- Capture cycles and test patterns. Only shift is simulated.
- The routed netlist, which does not exist yet. The same target takes it with
  ``NETLIST=``.

Routed netlist
--------------

The same target on the routed netlist of route-04 (sha256 ``93049e5d04dd1585...``)
traced the 16 chains again and flushed every one with no wrong bit::

  chain 14:  964 flops, inversion 0, 1028 bits compared, 0 mismatches
  chain 15:  367 flops, inversion 1,  431 bits compared, 0 mismatches
  PASS
