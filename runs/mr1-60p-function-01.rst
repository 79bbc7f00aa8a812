mr1-60p-function-01: ENABLE sweeps on the 60p derivative's metal revision 1
==========================================================================

The directed testbench's ENABLE sweeps (run records function-points and
mr1-function-01) ran on the patched copy of the derivative's revision (``make
function-points VARIANT=60p REVISION=1``, sources under
``build/60p/r1/source/``, the same patch as the 50p revision's) and on the
routed netlists of 60p-route-02 and mr1-60p-layout-03 at 21 lanes (``make
function-points-netlist VARIANT=60p`` and ``VARIANT=60p REVISION=1``). The
testbench is the one of release 1.4; nothing in it changed for the derivative.

Patched copy
------------

``make function-points VARIANT=60p REVISION=1`` passed every line in 138 s
(exit 0). The sweeps run at 17, 18, 21 and 24 lanes, each with 3 trials whose
clear falls on the edge that ends a start cycle:

=======  ================  ======  ================================
LANES    ENABLE cleared    trials  patched copy
=======  ================  ======  ================================
17       by a write        1,185   PASS, 0; 1,185 resumed equal
18       by a write        1,249   PASS, 0; 1,249 resumed equal
21       by a write        1,057   PASS, 0; 1,057 resumed equal
24       by a write        992     PASS, 0; 992 resumed equal
17       by control reset  1,185   PASS, 0
18       by control reset  1,249   PASS, 0
21       by control reset  1,057   PASS, 0
24       by control reset  992     PASS, 0
=======  ================  ======  ================================

On the base sources the same sweeps fail with 3 violations each (run records
60p-function-01 and mr1-function-01). The running and rate points give the
base's figures: RUNNING changes 2 core cycles after START and 1 after ENABLE set
or cleared at every lane count, and at 21 lanes the rate is 546, 522 and 497
cycles per block for frames 1, 2 and 240 blocks wide (narrowest width 2 against
533, as in release 1.3). The line at 21 lanes::

  PASS enable-edge LANES 21, ENABLE cleared by a write: 1057 trials, 3 with the clear on the edge
  ending a start cycle, 0 on the edge after a start cycle and its bubble, 0 violations, 0 and 0 of
  them on those edges; resume: 1057 trials, 1057 resumed equal, 0 mismatches

Routed netlists
---------------

The netlist runs use the kit's cell models without gate or wire delays, clocks
ideal, at 21 lanes, by a write and by a control reset, without the resume step:

===================  ==========================  ==========================  ======
netlist              by a write                  by a control reset          wall
===================  ==========================  ==========================  ======
60p-route-02         FAIL, 3 violations          FAIL, 3 violations          386 s
mr1-60p-layout-03    PASS, 0 violations          PASS, 0 violations          about 6 min
===================  ==========================  ==========================  ======

The 60p-route-02 netlist had sha256 ``c12a3a7e...b39ce7c5``, mr1-60p-layout-03's
``41675a8e...5ea66081``. A violation on 60p-route-02::

  ENABLE EDGE VIOLATION phase 0: ENABLE cleared at edge 6714 (START + 582), start edge equal,
  block started after the clear and handshakes after X + 2, first at edge 6715, bound X + 2 = 6716

The same make targets run again as steps of the revision's ``make signoff``
(run record release-1.5).
