handoff-07: hand-off views of route-16 from a fixed clock reference
===================================================================

The hand-off of route-16 had stopped at its SDC check (handoff-04, run record
release-1.2). Each session let sign-off's helper pick the register nearest the
mean clock arrival, and with many registers within a fraction of a ps of the
mean, the router's session, the check's OpenSTA session and sign-off's own
session picked three different ones. The input hold of the resolved ``func``
SDC at SS then read 0.5 ps below the mode SDC.

Cause and fix
-------------

The port budgets now count from a reference that is fixed once from the routed
layout. ``make clock-reference`` times the hand-off netlist with the router's
extraction in one OpenSTA session per corner and writes the mean early and the
mean late arrival over the rising-edge registers of each clock (SRAMs and clock
gates left out) to ``constraints/clock_reference.tcl``, with the DEF's sha256.
The mode SDCs read it wherever ``VQE_CLOCK_REFERENCE`` names it after the tree:
in sign-off (the configuration's mode variables), in the hand-off sessions, in
the checks, in the read-back and in ``make eco-compare``. The flow does not set
it, so while it builds a layout the helper still chooses, and route-16 rebuilt
with the same DEF (sha256 ``195f3149...5b1e2df``) from the changed SDCs.

============  ==================  ==================  ==================  ==================
Corner        ``core_clk`` early  ``core_clk`` late   ``ctrl_clk`` early  ``ctrl_clk`` late
============  ==================  ==================  ==================  ==================
SS aged       210.394 ps          251.884 ps          226.461 ps          267.836 ps
TT            161.964 ps          186.614 ps          175.417 ps          199.251 ps
FF            135.553 ps          155.517 ps          146.976 ps          166.446 ps
============  ==================  ==================  ==================  ==================

The hand-off SDCs are the mode SDCs with those numbers in them, so they agree
with the mode SDCs by construction. The SDC check now compares every group
within 0.5 ps, outputs included, where it used to allow outputs the
early-to-late spread at a reference pin. Sign-off loses the common-path credit
that a reference pin gave output paths, about 40 ps of output slack at SS, and
keeps every verdict.

What ran
--------

Every run below started from a clean checkout on a machine shared with the
others, so the times are long.

============  ========  ====================================================  =======================================
Run           Commit    Command                                               Result
============  ========  ====================================================  =======================================
handoff-05    5e5d8c1   ``make handoff handoff-readback``, then               22 views, all checks PASS, 49 min; the
                        ``make handoff-check-test handoff-readback-test``     SDC checked at func SS and FF and shift
                                                                              SS only
signoff-15    5e5d8c1   ``make signoff SIGNOFF_FLAGS=--release``              SIGNOFF PASS, 0 of 13 steps failed,
                                                                              75 min
handoff-06    ce959ea   as handoff-05, every mode's SDC at SS, TT and FF,     all PASS, 52 min
                        then ``make handoff-compare``
ci17          ce959ea   ``.ci/run`` with an empty environment                 4 passed, 1 failed: the early sign-off
                                                                              run took the fixed numbers as written
signoff-16    ce959ea   ``make signoff SIGNOFF_FLAGS=--release``              SIGNOFF PASS in its first step; stopped
                                                                              after it, when ci17 failed
ci18          9fdf34f   ``.ci/run`` with an empty environment                 5 passed, 0 failed, 876 s
handoff-07    9fdf34f   as handoff-06                                         all PASS, 57 min; every view but
                                                                              the GDS identical to handoff-06's
signoff-17    9fdf34f   ``make signoff SIGNOFF_FLAGS=--release``              SIGNOFF PASS, 0 of 13 steps failed,
                                                                              74 min; every figure as signoff-15
============  ========  ====================================================  =======================================

signoff-17's last lines and its hold path at FF::

  SIGNOFF PASS dravite_vqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  0 of 13 steps failed
  Startpoint: scan_in[12] (input port clocked by core_clk)
  Endpoint: u_weighting.candidate[13][9]$_DFFE_PP_
                                          0.0014   slack (MET)

Hold at FF was 2.8 ps in signoff-14, counted from the early arrival at the
register that sign-off's helper picked. It is 1.4 ps from the mean early
arrival, on the same kind of path (a scan input into the first register of its
chain). Setup (+29.6 ps at SS), power and IR drop read as in signoff-14, and
``make eco-compare`` put the ECO stage's views within 0.001 ps of sign-off.

In ci17 sign-off's early run failed its sdc check, because it reads the SDC
with the tree flag set but ideal clocks and judges the port delays as written.
The fixed numbers now apply only where the helper would name a register, that
is after a built tree (commit 9fdf34f). Each of the runs at 5e5d8c1, ce959ea
and 9fdf34f built the DEF of route-16 (sha256 ``195f3149...5b1e2df``).

The SDC checks read, in ps (handoff-06; handoff-05 gave the same for its three
files; the worst paths start at ``scan_in[11]`` for hold and input hold in
``func``):

==========  ======  =====  ============  ============  =============  =============
File        Setup   Hold   Input setup   Input hold    Output setup   Output hold
==========  ======  =====  ============  ============  =============  =============
func SS     23.0    3.5    118.4         3.5           81.8           52.0
func TT     172.0   5.9    216.5         5.9           172.0          39.5
func FF     214.0   2.1    252.8         2.1           214.0          26.4
shift SS    875.4   30.4   875.4         31.3          6607.3         52.0
shift TT    886.4   18.6   886.4         24.0          6720.0         39.5
shift FF    892.9   12.1   892.9         12.3          6770.6         26.4
==========  ======  =====  ============  ============  =============  =============

Each equals the mode SDC's figure to 0.1 ps. ``make handoff-check-test`` showed
each check failing on a bad copy::

  FAIL shapes: 1 pins differ in direction, use or shapes {win_tvalid ...}
  FAIL text: 1 lines need the helper or a reference pin set_input_delay 226.461000 ...
  scan_in[11]: minimum input delay 1 ps lower
  FAIL hold: worst slack 2.5 ps, 3.5 ps as signed off (-1.0, allowed -0.5 to +0.5)
  FAIL clock reference: build/handoff_work/bad/clock_reference.tcl differs from ...

Read-back
---------

The abstract and the DEF read back through the database's readers, and the
model's 610 pins match the abstract. At each corner check_setup gives the same
18 constant outputs for the model as for the flat netlist. The flat netlist
also reports the 274 spare flops, whose clock pins are tied, as unclocked. The
model cannot show them, so the read-back leaves them out when they are all that
the warning counts, and says so. At the fixed reference the models time every
interface within -2.7 to +1.5 ps of the flat netlist at SS, -0.2 to +1.3 ps at
TT and -0.3 to +1.2 ps at FF (allowed -5.0 to +2.0). The flat sessions read
worst setup and hold of 23.0 and 3.5 ps at SS, 172.0 and 5.9 ps at TT, and
214.0 and 2.1 ps at FF. ``make handoff-readback-test`` failed all five output
rows at FF on the top without the block's derates.

Against release 1.1's views
---------------------------

Release 1.1's views were built again from a clean checkout of a4b0b41, the
commit of handoff-03, and compared with ``make handoff-compare``. The abstract is
identical: the same 249.75 x 167.94 um outline, 612 pins with the same layer,
shape, direction and use, and the same obstructions (M1 to M7 each one rectangle
over the die, 45 M8 straps). The mean late clock arrival (clocks view) moved
from 245.2 to 251.8 ps for ``core_clk`` and from 262.1 to 267.8 ps for
``ctrl_clk`` at SS, 181.4 to 186.5 and 194.9 to 199.2 ps at TT, and 150.8 to
155.5 and 162.7 to 166.4 ps at FF. Model slack with the chip's registers at
that mean, in ps, release 1.1 then release 1.2:

==========  ===============  ===============  ===============  ===============
Interface   SS setup         SS hold          FF setup         FF hold
==========  ===============  ===============  ===============  ===============
win_ in     158.7 / 137.0    83.0 / 73.0      264.3 / 252.6    31.5 / 31.7
win_ out    148.9 / 121.1    142.6 / 147.4    248.7 / 233.9    82.6 / 84.1
cur_ in     133.9 / 164.0    63.7 / 66.2      318.6 / 336.1    26.8 / 29.5
cur_ out    153.7 / 209.0    163.3 / 188.7    312.5 / 359.6    90.2 / 96.9
rec_ in     46.9 / 118.8     98.8 / 90.0      272.3 / 305.0    46.3 / 44.3
rec_ out    234.2 / 190.1    52.1 / 52.3      361.1 / 334.4    26.6 / 26.4
axil_ in    432.9 / 423.8    62.7 / 74.1      640.5 / 637.4    27.8 / 32.9
axil_ out   629.6 / 595.9    75.4 / 65.5      759.0 / 735.9    42.8 / 35.0
irq out     701.0 / 717.7    111.0 / 97.8     791.4 / 803.1    60.6 / 51.3
==========  ===============  ===============  ===============  ===============

Every slack stays positive. The mean arrival moved 5 to 7 ps later at SS, and
the ports' own paths changed with the new placement, so the chip team should
balance its tree to the new means and take the new models; the pins need no
change.

Not checked
-----------

- The GDS view differs between the clean builds (same size, 1,170 bytes apart,
  the first of them in the library's date fields), while every other view and
  the DEF are identical. The two GDS files were not compared by XOR.

- The clock reference comes from the router's extraction. Sign-off extracts
  again, and its own mean would differ by a fraction of a ps; the reference is
  not measured in sign-off's session.
- No timing model is written for the shift mode.
