route-14: the SRAM clock gates on release 1.0's pins
====================================================

route-14 is route-13 with every signal pin where release 1.0 had it. It is the
layout of commit bd5ee54 and the layout of release 1.1. Its sign-off run is
signoff-11 (SIGNOFF PASS, recorded with ``--record``).

Pins
----

The pin placer follows the placement. With the new netlist it moved 454 of the
610 signal pins of route-13 along their edges (``win_tvalid`` from y = 91.92 to
138.90 um, for example), so an abstract of route-13 would not fit the chip's top,
which is built around release 1.0's. Edges and layers were unchanged, so the
layout checks did not see it.

- scripts/pin_placement.tcl writes one ``place_pin`` per signal pin from a
  placed DEF. On route-13's placed DEF it reproduced the flow's own pin file
  exactly. Release 1.0 was rebuilt from tag ``v1.0`` through placement (DEF
  sha256 ``de441bf8...7a73e5``; +9.0 ps and 79,210 cells, as place-09), and its
  pins became flow/pins_release_1_0.tcl, committed with a note of its source.
- The file runs before the pin placer, which then finds nothing left to place. A
  first try ran it after the pin placer, where it came after the step's
  database was written, and route-14's first build kept route-13's pins.
- ``make pins-check`` reads a routed DEF with the same script and holds every
  signal pin to the file, on the same layer and within 1 nm. A pin placed by
  location on the west edge has its origin 1 nm further in than the placer's own
  (0.035 against 0.034 um), and its shape still starts on the die edge. On
  route-13 the check fails::

    pins_check: FAIL, 454 of 610 pins differ from release 1.0

  and on route-14 it passes::

    pins_check: PASS, 610 signal pins within 1 nm of release 1.0, on the same layers

  The script itself stops on a DEF cut short (``no PINS section``) and on one
  whose PINS count disagrees with its entries (``612 pin entries, the PINS line
  says 613``), rather than writing a short list.

Results
-------

=======================================  ==============  ==============  ==============
Figure                                   route-12        route-13        route-14
=======================================  ==============  ==============  ==============
signal pins where release 1.0 had them   610             156             610
setup slack, SS aged (ps)                +32.6           +35.9           +28.8
hold slack, FF (ps)                      +5.2            +2.8            +6.1
clock skew, all sinks (ps)               48.0            41.0            50.0
insertion delay (ps)                     266.0           263.1           264.0
SRAM clock pins (ps)                     218.0 - 244.8   222.1 - 234.0   214.0 - 233.5
trunk on M6-M7, overall / least gate     99.6% / 99.5%   99.7% / 99.3%   99.7% / 99.2%
worst transition, clock / data (ps)      55.4 / 88.4     54.0 / 84.7     57.9 / 85.1
standard cells (layout checks)           81,630          81,205          81,299
SLVT share                               5.4%            5.4%            6.1%
utilization, routed                      51.2%           50.9%           51.0%
global-route edges over the reserve      5               1               4
standard-cell area, sign-off (um2)       12,178.5        12,084.4        12,134
sustained power, sign-off (mW)           92.29           79.95           80.05
static drop, VDD / VSS                   0.92% / 0.84%   0.80% / 0.70%   0.86% / 0.72%
=======================================  ==============  ==============  ==============

None of the global-route edges over the reserve is short of tracks. The ECO
stage found three hold misses at FF in its own view (-1.5 ps), repaired them and
ended clean in all four views (``eco: repaired, and clean in all four views``).

Hold buffers by class:

=======================================  ==============  ==============  ==============
Class                                    route-12        route-13        route-14
=======================================  ==============  ==============  ==============
driving a shift input (SI)               34              41              32
in a chain in front of a shift input     7               11              8
SRAM data and address inputs             744             706             404
clock gate enables                       0               0               0
ports                                    961             925             1,041
register to register                     570             431             232
all hold buffers                         2,316           2,114           1,717
=======================================  ==============  ==============  ==============

The SRAM pins of route-14, against 264.0 ps for the latest register, with the
slack of each gate's enable at SS aged:

================  ========  =================================
SRAM              pin (ps)  gate enable setup / hold, SS (ps)
================  ========  =================================
S0                227.7     323.3 / 348.7
S1                224.5     327.8 / 252.8
E0                230.8     410.1 / 250.8
E1                233.5     414.0 / 247.7
block buffer      220.0     433.8 / 253.8
row-above buffer  223.5     198.3 / 237.7
tile buffer       214.0     235.6 / 198.6
================  ========  =================================

Against release 1.0, hold at FF gained 0.9 ps (+6.1 ps, now on ``cur_tdata[1]``
into the current-block input register) and setup at SS aged lost 3.8 ps (+28.8
ps against +32.6 ps). The worst setup path is again a lane's adder tree,
``g_lane[3]``'s ``difference[13][1]`` to ``row_sum[10]`` (``g_lane[4]``'s in
route-12, ``g_lane[10]``'s in route-13): 0.819 ns from clock to data through 13
full adders and 7 pairs of repair inverters, launched and captured under lane
3's own clock gate, which arrives at 242.4 and 201.2 ps (plus the period) on the
two leaves. No SRAM gate, SRAM pin or port is on it. The three layouts differ in
the lanes only through placement, which follows the netlist and the pins, and
the lane adders come out within a few ps of each other (+32.6, +35.9 and +28.8
ps). The SRAM class fell from 706 (route-13) to 404 hold buffers and the port class
rose from 925 to 1,041. We did not trace either change path by path.

Not checked
-----------

- The tile buffer's pin arrives at 214.0 ps, 4 ps before the lower end of
  release 1.0's range (218.0 ps). Its SRAM hold buffers fell all the same.
- The row-above gate's feed is the slowest clock net, 57.9 ps against the 60 ps
  limit, because its nearest ungated leaf is far from the east edge.
