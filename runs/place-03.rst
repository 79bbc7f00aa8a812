place-03: 18 lanes on the 17-lane outline
=========================================

The first placement at 18 lanes (synth-06 netlist, ``ed89e72`` plus the working
tree) used the unchanged 220.32 x 146.88 um core. The flow ran through scan swap,
stitching, timing-driven placement, repair and detailed placement, and its own
placement checks passed::

  [INFO FLW-0941] placed timing at the slow corner: WNS 18.2 ps, TNS 0.0 ps, hold 8.1 ps

Failures
--------

The floorplan and scan check failed on two items::

  FAIL utilization: 62.5% (cells 11999 um2, macros 8237 um2, core 32361 um2; limit 62%)
  FAIL scan_chains: ... chain 5 does not end in scan_out[5] through an AND with scan_en

- The cells at 18 lanes take 11,999 um2 once placed, against about 6,960 um2 at 17 lanes
  (scan flops, taps and repair included). With the macros that is 62.5% of the old
  core, over the check's 62% and with no room left for the clock tree and the
  repair after it. RUDY reached 102.3% in four bins, over the south end of bank
  S1, where its pins are. The outline was enlarged in place-05.
- Repair had put an inverter pair between ``scan_out_gate_5`` and its port. The
  check followed only buffers after the gate, so it lost the chain's end. It now
  follows inverters there as well, as it already did along the chains.

==========================  ===============  ===============
Figure                      place-02         place-03
==========================  ===============  ===============
LANES                       17               18
commit                      ed89e72          ed89e72 + tree
core (um)                   220.32 x 146.88  220.32 x 146.88
setup WNS, SS aged (ps)     +19.6            +18.2
setup TNS (ps)              0.0              0.0
hold WNS, ideal (ps)        +7.8             +8.1
utilization                 47.0%            62.5%
RUDY, worst bin             95.6%            102.3%
floorplan and scan check    pass             fail
==========================  ===============  ===============
