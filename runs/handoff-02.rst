handoff-02: read-back of the hand-off views of route-14
=======================================================

We built the hand-off views of route-14, the release layout with the SRAM clock
gates on release 1.0's pins, from a clean checkout of commit bd5ee54 and read
them back as in handoff-01. Every view was written, and the pin check, the three
SDC checks and the abstract read-back passed. The timing read-back failed on one
line, because the SS model reads the hold of ``rec_tready`` 8.7 ps tighter than
the flat netlist, where the check allows 5.0 ps. The model is on the safe side
there, and the failure stays listed. The check and its tolerance are unchanged.

The hand-off of route-13, from a clean checkout of commit 343ed53, was the run
whose views showed the moved pins, when the pin table of the integration notes
was read from them (run record route-13). Its timing read-back failed on the
same line, at -6.3 ps.

What ran
--------

We ran ``make handoff handoff-readback`` in a clone at bd5ee54 with an empty
build folder. It rebuilt the layout from synthesis (about 7 minutes) and gave
the DEF that signoff-11 judged (sha256 ``b76910fe...3462be``). Its GDS differs
from sign-off's only in the date fields of 190 library and structure records.
The two targets took 2388 s in all, the rebuild included, of which the read-back
took about 1.5 minutes (89 s for the flat session). Make stopped at the failed
timing read-back, so ``make handoff-check-test`` was run on its own afterwards
in the same clone.

The 22 views and SHA256SUMS are those listed in Dravite-VQE integration notes,
section Views. SHA256SUMS names commit bd5ee54 with no changes.

Checks
------

=========================================  ======  ==============================================
Check                                      Result  Figure
=========================================  ======  ==============================================
pins, abstract against the DEF as text     PASS    612 pins, 0 differ, 22 VDD and 23 VSS straps
SDC, ``func`` at SS                        PASS    inputs within 0.4 ps, outputs 40.3 ps tighter
SDC, ``func`` at FF                        PASS    inputs within 0.2 ps, outputs 19.3 ps tighter
SDC, ``shift`` at SS                       PASS    inputs within 0.4 ps, outputs 41.1 ps tighter
abstract against the DEF, database         PASS    612 pins and 655 shapes, M1-M7 blocked,
                                                   30 M8 straps covered
timing model pins against the abstract     PASS    610 signal pins, 0 differ
timing read-back at SS                     FAIL    ``rec_`` input hold 8.7 ps tighter than flat
bad copies (``handoff-check-test``)        PASS    both bad copies failed
=========================================  ======  ==============================================

The output figures of the SDC checks are within the early-to-late spread at the
reference pins (41.1 ps at SS, 19.1 ps at FF). In ``handoff-check-test`` the
abstract with ``win_tvalid`` moved to M3 failed the pin check (``FAIL shapes: 1
pins differ``), and the SS SDC with a reference pin put back failed the SDC check
(``FAIL text: 1 lines need the helper or a reference pin``). Make ended with exit
status 0.

The abstract's signal pins are those of release 1.0. Their centres, read from
the LEF, match the pin table of route-12 in the integration notes to 0.01 um,
and the routed DEF, read with scripts/pin_placement.tcl and compared with
flow/pins_release_1_0.tcl as ``make pins-check`` compares them, gave::

  pins_check: PASS, 610 signal pins within 1 nm of release 1.0, on the same layers

Timing read-back
----------------

Slacks in ps at SS: flat on the hand-off netlist and SPEF, the model with the
chip at the mean arrival (245.2 ps for ``core_clk``, 262.1 ps for ``ctrl_clk``),
the model with the chip at the reference pins, and the change::

  PASS check_setup: 18 items, 18 expected from the flat netlist (18 constant outputs)
  PASS win_ input   setup  158.6  158.7  158.7 (+0.1)  hold   41.5   83.0   42.5 (+1.0)  allowed -5.0 to +2.0
  PASS win_ output  setup  150.9  148.9  148.9 (-2.0)  hold  182.7  142.6  183.1 (+0.4)  allowed -5.0 to +2.0
  PASS cur_ input   setup  134.0  133.3  133.3 (-0.7)  hold   22.6   63.7   23.1 (+0.6)  allowed -5.0 to +2.0
  PASS cur_ output  setup  155.9  153.7  153.7 (-2.2)  hold  203.2  163.3  203.8 (+0.7)  allowed -5.0 to +2.0
  FAIL rec_ input   setup   46.9   46.4   46.4 (-0.4)  hold   58.3   90.1   49.6 (-8.7)  allowed -5.0 to +2.0
  PASS rec_ output  setup  236.1  234.2  234.2 (-1.9)  hold   92.0   52.1   92.6 (+0.6)  allowed -5.0 to +2.0
  PASS axil_ input  setup  432.4  432.8  432.6 (+0.2)  hold   21.1   62.5   21.6 (+0.6)  allowed -5.0 to +2.0
  PASS axil_ output setup  630.9  629.6  629.8 (-1.1)  hold  116.5   75.4  116.3 (-0.2)  allowed -5.0 to +2.0
  PASS irq output   setup  702.5  701.0  701.2 (-1.3)  hold  151.9  111.0  151.9 (-0.0)  allowed -5.0 to +2.0
  handoff_readback: FAIL

Every slack at the chip-side budgets is positive. Apart from the ``rec_`` input
hold, every interface came within 2.2 ps tighter and 1.0 ps looser than flat.

The ``rec_tready`` hold
-----------------------

The cause is the one found on route-13. We timed the port by hand in OpenSTA,
flat and on the model, each edge apart, with the chip at the reference pins:

==============================  ===============  ===============  ==============
Hold slack at SS (ps)           flat, rising     flat, falling    model, rising
                                                                  / falling
==============================  ===============  ===============  ==============
route-12 (handoff-01's views)   40.6             64.5             40.5 / 64.1
route-13                        61.9             65.4             62.5 / 55.7
route-14                        58.3             60.2             57.9 / 49.6
==============================  ===============  ===============  ==============

The rising edge agrees within 0.4 ps. The model's falling edge reads 10.6 ps less
than flat and decides the interface. The falling path is the same as on route-13,
through ``_099998_`` (AO32x1), whose inputs A2 and A3 are both on net
``_039863_``, into ``u_record_out.out_entry[62]``. Timed in the router from the
routed database, the SPEF and the resolved SDC without its driving cells, as the
model writer reads them, that gate's falling arc is again about 10 ps faster::

  OpenSTA   v _099998_/A2 (AO32x1_ASAP7_75t_L)  slew 14.67  delay 25.46
  router    v _099998_/A2 (AO32x1_ASAP7_75t_L)  slew 14.70  delay 15.50

The model therefore asks for more hold margin on ``rec_tready`` than the block
needs, which is safe. As on route-13, the chip can take the model's figure as it
stands (90.1 ps at the mean arrival), and where it needs those ps it should time
the block flat with the netlist and SPEF. The integration notes say so under
Known limits.

Not checked
-----------

- The TT and FF models and the shift mode, as in handoff-01. The TT and FF
  models were written but not read back, and the same gate may make the FF
  model's ``rec_tready`` hold pessimistic too.
- Other gates with tied inputs on port paths. The read-back found only this one
  above the tolerance.
- The chip router's access to the pins, the GDS against the abstract and the
  power pins of the model, as in handoff-01.
