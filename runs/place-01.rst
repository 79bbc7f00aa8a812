place-01: first placement
=========================

The first placement of the design (synth-01 sources, 17 lanes) ran the whole flow up
to detailed placement on the 220.32 x 146.88 um core: floorplan with the seven macros
placed by query, taps, grid, scan swap, a first global placement, scan stitching by
location, timing-driven global placement, repair and detailed placement. The flow's
own placement checks passed, and timing at the slow corner with the SDC's ageing
derate and ideal clocks was met::

  [INFO FLW-0941] placed timing at the slow corner: WNS 21.8 ps, TNS 0.0 ps, hold 9.0 ps

Failure
-------

The floorplan and scan check failed on two items::

  FAIL scan_chains: ... 14:core_clk:22 15:ctrl_clk:367 chain 14 does not end in
       scan_out[14] through an AND with scan_en
  FAIL scan_coverage: 514 of 8396 scan flops on no chain

Chain 14 was stitched whole. The check lost it after 22 flops, at
``u_weighting.blk_rec_valid``, whose QN drives a ``CKINVDCx16`` that synthesis had put on
that wide net, and the check followed only ``BUF``, ``INV`` and ``HB`` cells. The check,
the stitching and the placed views now follow ``CKINV`` cells as well. The next run
traced all 16 chains.

====================  ==========  ==========
Figure                place-01    place-02
====================  ==========  ==========
WNS (ps)              21.8        19.6
TNS (ps)              0.0         0.0
hold, ideal (ps)      9.0         7.8
chains traced         15 of 16    16 of 16
====================  ==========  ==========

The sources changed between the two runs, so the slack moved by 2 ps.
