function-points: ENABLE at a block start, STATUS.RUNNING after a write, rate by width
======================================================================================

Three points of the function were taken from the RTL of 9c1d72a with a new
directed testbench, ``tb/vqe_directed_tb.sv`` (top ``vqe_directed_tb``). It
instantiates the design as the locked testbench does, drives its own streams of
pseudo-random pixels, and reads the scheduler's start condition, first and last
search cycles and running flag inside the design, so it stays out of the sign-off
bench. The RTL and the locked testbench are unchanged.

::

  make function-points         # 21 s wall, exit 2 (the ENABLE miss)
  make function-points-test    # 11 s wall, exit 0

Every run used the simulator with four threads, one run at a time. A run of the
enable sweep takes about 4 s, a running run 0.2 s and a rate run 0.5 to 1.5 s.

ENABLE cleared at a block start
-------------------------------

The scheduler's start condition is combinational in ENABLE while it is idle, and
the mode register takes it at the end of the start cycle. ENABLE is a register of
the control domain, written at the control edge at which ``axil_bvalid`` rises,
one control cycle after the commit. When that edge also ends a start cycle, the
mode register still samples the old ENABLE, so the block starts after the clear
took effect. A start cycle ends two cycles after the previous block's last search
cycle, or when a row start's strips are written, so its parity against the control
clock follows the block lengths and the stream phase. At 17 and 18 lanes the block
periods alternate between odd and even (546 and 625, 578 and 657 cycles in the 2x4
frame), so starts fall on both kinds of edge. At 24 lanes every period is even
(450, 528 and 514), so in one stream phase every start ends on a control edge and
in the other none does. A clear placed by a fixed stream phase can therefore miss
the edge every time.

Each trial resets the core, sets ENABLE, writes START, releases both streams 0 or 1
core cycles after START's response, and clears ENABLE by a write issued at a chosen
control edge. A calibration run of each phase gives the start edges and the write's
latency (6 core edges from issue to the edge at which ``axil_bvalid`` rises). Every
control edge from 4 core edges before block 1's start edge to 4 after block 3's is
then the effect edge of one trial. The check is that of Dravite-VQE interface,
section Enable: no block may start its searches after the effect edge, and no
handshake may complete from the second core edge after X. The testbench also
holds the effect edge from the ports equal to the edge at which ENABLE falls inside
the design. A second variant clears ENABLE with a control reset instead, whose
effect edge is edge k+2.

=======  ================  ======  =============================  ==========
LANES    ENABLE cleared    trials  clear on a start cycle's edge  violations
=======  ================  ======  =============================  ==========
17       by a write        1,185   3                              3
18       by a write        1,249   3                              3
24       by a write        992     3                              3
18       by control reset  1,249   3                              3
=======  ================  ======  =============================  ==========

Every violation is on that edge and none elsewhere. The log shows the block's first
search cycle one edge after the clear and handshakes from then on::

  ENABLE EDGE VIOLATION phase 0: ENABLE cleared at edge 7100 (START + 678), start
  edge equal, block started after the clear and handshakes after X + 2, first at
  edge 7101, bound X + 2 = 7102

The edge is reachable at every lane count, and the miss stays in ``make
function-points`` as a FAIL line for each run. The repair is not in the RTL: the
start condition must take ENABLE AND (D OR NOT G), with D the input of the ENABLE
flop and G the enable of the register bank's clock gate (commit or control reset).
Connected at the start condition only, it leaves RUNNING and the readies as they
are. All three inputs are at the ENABLE flop, so as a metal-only change the
gates come from the spare cluster next to that flop, and the start condition's
input at the scheduler moves from the ENABLE net to the new net. In route-16 the
ENABLE flop ``u_axil_regs.cfg_enable`` is at (166.1, 38.6) um and cluster
``spare_2_10`` is 4.4 to 5.6 um from it:

======================  ===========  ================================
Spare cell              Master       Function
======================  ===========  ================================
``spare_2_10_inv0``     INVx2        NOT D
``spare_2_10_nand0``    NAND2x1      D OR NOT G
``spare_2_10_nand1``    NAND2x1      NOT (ENABLE AND (D OR NOT G))
``spare_2_10_inv1``     INVx2        the start condition's new input
======================  ===========  ================================

The new net runs about 80 um to the scheduler, where the start condition's gate
sits near ``u_scheduler.mode`` at (88.5, 61.8) um. That path was not timed.

``make function-points-test`` forces the start condition to that function in the
simulation, and both sweeps at 18 lanes then pass with 0 violations.

STATUS.RUNNING after START and ENABLE
-------------------------------------

For each of START (with ENABLE set), ENABLE set after START and ENABLE cleared
while running, a STATUS read was aimed at each of eight control edges around the
write, with ``axil_bready`` high at once and two edges late. The same figures came
at 17, 18 and 24 lanes.

===============  ======================  ====================================
Write            RUNNING changes after   first AR edge that reads the new
                 the effect edge         value, from the effect edge
===============  ======================  ====================================
START            2 core cycles           +2 control edges
ENABLE set       1 core cycle            +1 control edge
ENABLE cleared   1 core cycle            +1 control edge
===============  ======================  ====================================

With ``axil_bready`` high the B handshake is at +1, so a read issued after it
always reads the new RUNNING, and a read completing at the B handshake of a START
reads RUNNING 0. That rule now stands in Dravite-VQE interface, section Requests
that meet. A planted RUNNING one core cycle late makes the run fail (new value
from +2 after ENABLE).

Sustained rate by frame width
-----------------------------

Both streams always valid and ``rec_tready`` always high, measured as the workload
run measures it, over two frames back to back.

=======  ===========  ======  ================
LANES    frame        blocks  cycles per block
=======  ===========  ======  ================
18       1 x 60       120     642
18       2 x 30       120     618
18       240 x 1      240     593
17       1 x 60       120     610
24       1 x 60       120     514
=======  ===========  ======  ================

At 18 lanes the limit of 640 holds from a width of two blocks, and at 17 and 24
lanes at every width. The target fails if the narrowest width misses the limit or
the width below it meets it, and that statement is in Dravite-VQE integration
notes, section Throughput.

Not checked
-----------

- The enable sweep used one frame shape (2x4 blocks) without stalls. A start cycle
  one edge before the clear followed by a bubble would also start the searches
  after the clear. It never arose (0 trials), so it is unshown, although the
  repair covers it.
- The repair was shown by a force in the RTL simulation only. No netlist was
  patched, and the new path from the register bank into the start condition has
  not been timed or proved equivalent.
- The directed testbench reads names inside the RTL. Since release 1.4 a netlist
  mode reads the same events from registers, and the sweeps run on routed
  netlists too (run record mr1-function-01).
- The rate runs check the record count, FRAME_COUNT and the framing errors, but
  not the records against the reference model, and run at width 1 only at 17 and
  24 lanes.
