synth-01: first synthesis at 17 lanes
=====================================

The first synthesis of the whole design ran at the slow corner (SS, 0.63 V, 100 C)
with LVT cells first and SLVT allowed, every register kept under its own name, the
instantiated clock gates kept and no further gates inferred. The constraints were the
functional SDC with its ageing derate.

Results
-------

============================  ===============  ============================
Figure                        synth-01         synth-05 (committed RTL)
============================  ===============  ============================
cells, as synthesis counts    33,138           33,417
registers                     8,400            8,398
area with macros (um2)        13,264.2         13,278.1
cells, sign-off synth_cells   not taken        33,410
cells, sign-off logic_cells   not taken        33,390
estimated slack (ps)          -16              -13
============================  ===============  ============================

Synthesis counts the seven macros among its cells and in its area. The sign-off size
check of synth-01 was not taken, because the sources changed before it ran, so the
sign-off counts belong to synth-05. Both estimates name the same latest path, from the
core reset synchronizer to ``win_tready``, which is an estimate of the layout and was
met after placement.

Lane count
----------

At 17 lanes the design is 33,000 cells against the plan's estimate of 50,000. The same
sources were synthesized at three more lane counts (synth-02 to synth-04), in scratch
folders:

=====  ========  =========  ==========
LANES  cells     registers  area (um2)
=====  ========  =========  ==========
17     33,138    8,400      13,264.2
18     54,498    10,183     16,039.2
20     58,479    10,521     16,575.4
24     67,461    11,870     17,850.5
=====  ========  =========  ==========

18 lanes comes nearest 50,000 cells. The step from 17 to 18 is large because the
generic column and tap select replaces the fixed 17-lane mapping. The build stays at
the sources' default of 17 until the specification fixes the count.

Core size
---------

The standard cells take 13,264.2 - 8,237.4 = 5,026.8 um2. At 52% with the macros that
gives (5,026.8 + 8,237.4) / 0.52 = 25,508 um2, or 195.6 x 130.4 um at 3:2.

That outline cannot hold the macro arrangement. The window banks (84 um tall) sit
flush with the north edge and the block buffer (46.8 um tall) flush with the south
edge, both against the west edge, so they face each other across a vertical gap that
must be 0 or at least 14 um. The core is therefore at least 84 + 46.8 + 14 = 144.8 um
tall. Rows are 0.27 um and the macros' M4 pins sit on a 0.048 um track pitch, so the
height is taken on their common 2.16 um step:

- height 146.88 um (68 x 2.16), gap between block buffer and banks 16.08 um
- width 220.32 um (4,080 sites), ratio 1.500
- core 32,361 um2, die 224.64 x 151.20 um with a 2.16 um margin for the pins
- utilization at synthesis 13,278.1 / 32,361 = 41.0% at 17 lanes, 49.6% at 18 lanes

Unchecked: the other lane counts were not placed.
