synth-06: synthesis at 18 lanes
===============================

The sizing rule sets ``LANES`` to the count whose synthesis comes nearest 50,000
cells. The scratch syntheses of synth-01 to synth-04 gave 33,138 cells at 17 lanes
and 54,498 at 18, so the default in ``rtl/vqe_defines.svh`` is now 18 and the flow
builds it. synth-06 synthesized ``ed89e72`` with the new default and the record
queue guard in the working tree, with the same script and settings as synth-05::

  60122 cells, 14827 of them registers, area 17381.3; the clock of 909 ps is
  missed by 23 ps, by an estimate of the layout

synth-07 repeated it on ``9e272b5``, where the same RTL changes are committed
together with the AND of ``rec_tlast`` and ``rec_tuser`` with ``rec_tvalid``. The
working tree then differed from that commit in the flow, constraints and sign-off
files only.

Results
-------

==============================  ============  ==============  ============
Figure                          synth-05      synth-06        synth-07
==============================  ============  ==============  ============
commit                          ed89e72       ed89e72 + tree  9e272b5
LANES                           17            18              18
cells, as synthesis counts      33,417        60,122          60,481
registers                       8,398         14,827          14,827
area with macros (um2)          13,278.1      17,381.3        17,399.5
cells, sign-off synth_cells     33,410        60,115          60,474
cells, sign-off logic_cells     33,390        59,629          59,993
estimated slack (ps)            -13           -23             -15
==============================  ============  ==============  ============

The sign-off counts come from ``signoff run --only size`` on each netlist, which
needs no layout. The size check passed (59,993 cells against 100,000 planned and at
most 150,000). The two gates that synth-07 adds to the RTL moved the count by 359
cells.

The count at 18 lanes is 6,000 cells above the scratch run of synth-02, which was
made from earlier sources. It is still the count nearest 50,000 (17 lanes miss by
16,600 cells, 18 by 10,500). The step from 17 to 18 lanes adds 27,100 cells and
6,400 registers, because above 17 lanes every lane carries a column shifter from
the 32-pixel window row to its 16 pixels, a three-way block row tap and a register
stage of 256 bits behind them.

The estimate names the same latest path as at 17 lanes, from the core reset
synchronizer to ``win_tready``. It was met after placement (place-06).

The synth-07 netlist passed sign-off's gate-level runs (every testbench run from
three random starts and from all ones). synth-06's netlist was not simulated.
