xcheck: control outputs after reset from an unknown start
==========================================================

The four-state run starts the design with every flop, latch and SRAM word unknown.
No initialisation option is given to the simulator. ``scan_en`` is low, and both
reset pins are low for six ``ctrl_clk`` cycles and then released together. From the
fourth ``ctrl_clk`` edge of reset on, the outputs below are checked at every falling
edge of ``core_clk``. The run then goes on as follows:

- 400 idle cycles with both streams idle.
- Register traffic: ID is read, FRAME_SIZE is set to one block, CTRL to ENABLE and
  FRAME_IRQ_EN, and COMMAND.START is written.
- The block's 128 window beats (source and encoded strips of columns 0 and 1) and its
  16 block beats are sent, and its block record and tile record are awaited.
- STATUS is read, and FRAME_DONE is cleared.

The same testbench runs on the RTL and on the placed netlist at 18 lanes
(``build/flow/place/dravite_vqe.v``, sha256 ``e09ca100...85b44f``, commit ed89e72 with
the working tree's changes). The netlist uses the same cell models as the scan shift
run. The target is ``make xcheck-sim``, about 3 s for both runs.

=================================  ===================================================
checked                            outputs
=================================  ===================================================
in every cycle                     ``win_tready``, ``cur_tready``, ``rec_tvalid``,
                                   ``rec_tlast``, ``rec_tuser``, ``axil_awready``,
                                   ``axil_wready``, ``axil_bvalid``, ``axil_bresp``,
                                   ``axil_arready``, ``axil_rvalid``, ``axil_rresp``,
                                   ``irq``, ``scan_out``
while the valid is high            ``rec_tdata``, ``axil_rdata``
=================================  ===================================================

Result
------

Both runs fail on ``rec_tlast`` and ``rec_tuser``. They are unknown from reset until
the first record is loaded. Every other output was known in every checked cycle, and
the two records were the same in the RTL and in the netlist::

  6.364 ns (reset): unknown: rec_tlast rec_tuser
  1033.647 ns (search): unknown: none
  record 1 at 1034.101 ns: tuser 0 tlast 0 tdata 096838b000005013
  record 2 at 1036.829 ns: tuser 1 tlast 1 tdata 0001000000005013
  1267 cycles checked, 1130 with an unknown output, 2 records
  FAIL an output was unknown in 1130 cycles

The two outputs come straight from the record output register ``out_entry`` of
``vqe_record_out``, which is a data register without reset. The fix is to gate both
with ``rec_tvalid`` or to reset ``out_entry[65:64]``. A copy of the RTL in
``build/checks/rtl_tlast_gated/`` with the gating passes:

=====================================  ==============  ==============  =======  =======
run                                    cycles checked  with unknowns   records  result
=====================================  ==============  ==============  =======  =======
RTL                                    1,267           1,130           2        FAIL
placed netlist                         1,267           1,130           2        FAIL
RTL copy, tlast and tuser gated        1,267           0               2        pass
=====================================  ==============  ==============  =======  =======

The check stays failing until the record stage is changed and the netlist rebuilt.

Bad input
---------

The forced-open term of the pooling clock gate was removed from a copy of the
netlist, which is the failing case of the design review's DR-4. The gate's enable is
a NAND of the enable flop's ``QN`` and the inverted domain reset, and the reset
input was tied high::

  net=$(sed -n 's/.*u_cg_pooling\.u_icg  *(\.ENA(\([^)]*\)).*/\1/p' build/flow/place/dravite_vqe.v)
  sed "/\.B([^)]*),\$/{N;s/\.B([^)]*),\(\n *\.Y($net));\)/.B(1'b1),\1/}" \
    build/flow/place/dravite_vqe.v > build/checks/bad/pooling_gate_no_reset_term.v
  make -f tools/checks.mk xcheck-sim NETLIST=build/checks/bad/pooling_gate_no_reset_term.v

Pooling then gets no clock in reset and keeps its unknown state. ``rec_tvalid`` goes
unknown one cycle after the release, and ``irq`` and both stream readies follow. The
run hangs in the streams and fails at the watchdog::

  12.727 ns (idle): unknown: rec_tvalid rec_tlast rec_tuser
  399.095 ns (start): unknown: rec_tvalid rec_tlast rec_tuser irq
  510.005 ns (streams): unknown: win_tready cur_tready rec_tvalid rec_tlast rec_tuser irq
  7993 cycles checked, 7993 with an unknown output, 0 records
  FAIL watchdog in phase streams

Not checked
-----------

- Each reset alone and resets in mid-traffic, which the bench covers.
- Unknown values on the idle data inputs. They are driven with 0.
- Random and all-ones start states. Sign-off's gate-level runs cover them.

Routed netlist
--------------

On the routed netlist of route-04 (``build/flow/final/dravite_vqe.v``, sha256
``93049e5d04dd1585...``), with the record queue's side-band outputs forced low
without a record, the run passes::

  1267 cycles checked, 0 with an unknown output, 2 records
  PASS
