equivalence-02: 18 lanes, no unknowns allowed in the RTL
=========================================================

The record queue of the RTL (``ed89e72`` plus the working tree) now reads a defined
entry for every value of its head pointer. The check of equivalence-01 let an
unknown of the RTL take any value because of that read. This run compares the
placed, scan-stitched netlist of place-05 with the RTL without that allowance,
with ``scan_en`` held at 0 and ``scan_out`` taken off both sides, as before.

The check passed in 17 s on 8 threads: equivalent once settled, with the registers
free, no check for glitches on clocks and resets, and the seven macros compared at
their pins. The job no longer allows unknowns, and CI runs it so. The same job
passed on the place-06 netlist of ``9e272b5``.

A job with the registers paired one to one, a register allowed to hold its
complement, and plain clock and clear structure ended without an answer. It found
27,986 registers with no partner, and its first differing points were the
``rec_tdata`` outputs behind ``u_record_out.out_entry``, which rest on such registers.

================================  ===============  ==============================
Figure                            equivalence-01   equivalence-02
================================  ===============  ==============================
netlist                           place-02         place-05, place-06
commit                            ed89e72          ed89e72 + tree, 9e272b5 + tree
LANES                             17               18
unknowns of the RTL               any value        not allowed
registers                         free             free
result                            equivalent       equivalent
================================  ===============  ==============================

Unchecked: the proof with paired registers, glitches on clocks and resets (two
clocks), and the inside of the seven macros.
