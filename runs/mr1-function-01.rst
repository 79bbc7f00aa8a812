mr1-function-01: ENABLE sweeps on metal revision 1
===================================================

The directed testbench's ENABLE sweeps (run record function-points) ran on the
base sources, on the patched copy of metal revision 1 (``make function-points
REVISION=1``, sources under ``build/r1/source/``) and on the routed netlists of
route-16 and mr1-layout-02 (``make function-points-netlist``). Two things are new
in the testbench since release 1.3:

- The write sweeps set ENABLE again after each trial and require the frame to end
  with exactly the records of the calibration run, which has no clear, compared
  record for record (``rec_tdata``, ``rec_tuser``, ``rec_tlast``), with
  FRAME_COUNT one up and no error cause. A block held back by the clear must
  therefore start later and give the same results.
- A netlist mode reads the scheduler's mode, ``blk_start``, RUNNING and ENABLE
  from their flops, and takes the start cycle and the last search cycle from the
  mode register, since the netlist has no name for either. The verdict is from the
  ports, as in the RTL runs.

Both sweeps now run at 17, 18, 21 and 24 lanes.

Results
-------

Every trial count and calibration is the same in both designs. Each sweep has 3
trials with the clear on the edge that ends a start cycle.

=======  ================  ======  ===============================  ================================
LANES    ENABLE cleared    trials  base sources                     revision 1
=======  ================  ======  ===============================  ================================
17       by a write        1,185   FAIL, 3 violations               PASS, 0; 1,185 resumed equal
18       by a write        1,249   FAIL, 3 violations               PASS, 0; 1,249 resumed equal
21       by a write        1,057   FAIL, 3 violations               PASS, 0; 1,057 resumed equal
24       by a write        992     FAIL, 3 violations               PASS, 0; 992 resumed equal
17       by control reset  1,185   FAIL, 3 violations               PASS, 0
18       by control reset  1,249   FAIL, 3 violations               PASS, 0
21       by control reset  1,057   FAIL, 3 violations               PASS, 0
24       by control reset  992     FAIL, 3 violations               PASS, 0
=======  ================  ======  ===============================  ================================

On the base sources the resumed frames were equal too, including the three trials
with the violation. ``make function-points`` took 134 s on the base sources (exit
2, FR-1's FAIL lines) and 123 s on the revision (exit 0). A line from the revision::

  PASS enable-edge LANES 18, ENABLE cleared by a write: 1249 trials, 3 with the clear on the edge
  ending a start cycle, 0 on the edge after a start cycle and its bubble, 0 violations, 0 and 0 of
  them on those edges; resume: 1249 trials, 1249 resumed equal, 0 mismatches

The running and rate points give the base's figures on the revision: RUNNING
changes 2 core cycles after START, 1 after ENABLE set or cleared, at every lane
count, and the rate by width is 642, 618 and 593 cycles per block at 18 lanes
(widths 1, 2 and 240), 610 at 17, 514 at 24, and 546, 522 and 497 at 21. The UHD
frame on the patched copy (``make uhd-frame REVISION=1``, 117 s) gave 593.20
cycles per block on both the all-extreme and the motion frame, with the base's
frame scores, and every check passed.

Routed netlists
---------------

The netlist runs use the kit's cell models without gate or wire delays (each flop
keeps the 10 ps clock-to-output of the project's models), clocks ideal, at 18
lanes, by a write and by a control reset, without the resume step:

===================  ==========================  ==========================  ======
netlist              by a write                  by a control reset          wall
===================  ==========================  ==========================  ======
route-16             FAIL, 3 violations          FAIL, 3 violations          702 s
mr1-layout-02        PASS, 0 violations          PASS, 0 violations          503 s
===================  ==========================  ==========================  ======

The route-16 logs are line for line the base RTL's, apart from
the netlist line. The route-16 netlist had sha256 ``e35c8342...2ea739a``,
mr1-layout-02's ``a850704e...b2da068``.

Checks on bad input
-------------------

``make function-points-test`` passes with all five lines: the start gated as in
the repair passes both sweeps, STATUS.RUNNING one core cycle late fails, and a
block record lost or changed after ENABLE is set again fails the resume check
alone (``resume: 1249 trials, 1248 resumed equal, 1 mismatches``). The netlist
mode catches FR-1 on route-16's netlist, as the table shows.

Not run or not checked
----------------------

- The netlist sweeps ran without delays, so they show the logic of the change,
  not its timing, which the ECO views and sign-off judge.
- The resume step is not run on a netlist, and the planted defines name RTL
  signals, so they run on the RTL only.
- One frame shape (2x4 blocks) and no stalls, as in release 1.2.1.
