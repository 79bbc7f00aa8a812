equivalence-01: placed netlist against the RTL
==============================================

The placed, scan-stitched netlist is compared with the RTL, with ``scan_en`` held at 0
and ``scan_out`` taken off both sides. The first jobs compared the registers one to one
and allowed a register to hold its complement, since the library's flops have only QN.
They ended without an answer, because 13,382 registers had no partner. The
checker's own lines are kept with the tools' log excerpts.

Cause and fix
-------------

Two things were found.

- The sources were edited while the flow ran, so the reference was read from a newer
  RTL than the netlist had been built from (``row_sum`` of the lanes was in one and not
  in the other). Synthesis and the reference are now made together in the synthesis
  stage, from one copy of the sources taken when the stage starts.
- With matching sources, pairing registers one to one still left most of them unpaired
  on the synthesized netlist as well as on the placed one. The reference also holds an
  unknown value: ``vqe_record_out.sv`` line 78 can read past the end of a three-entry
  queue. The job now leaves the registers free, compares the design once it has
  settled, and lets an unknown of the RTL take any value.

The check then passed on the placed netlist (place-02): equivalent once settled,
with the registers free, ``scan_en`` held at 0, an unknown of the RTL free to take
any value, no check for glitches on clocks and resets, and the seven macros
compared at their pins.

Unchecked: the proof with paired registers is still open, glitches on clocks and
resets are not looked for (two clocks), and the seven macros are compared at their
pins only. The read past the end of the record queue is still in the RTL.
