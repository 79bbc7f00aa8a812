# Dravite-VQE

Dravite-VQE is a motion-compensated video quality engine for a four-channel UHD
contribution encoder. For every encoded 16x16 block it runs two full searches over
a +/-8 window (one in the previous source frame, one in the previous encoded frame),
forms a structural error of the block and two weights, and sends a weighted block
error to the rate controller as a 64-bit record at once. The errors are pooled into
64x64-pixel tiles and a frame score for the operator's monitor. The block is flat,
on ASAP7, with a 1.1 GHz core clock at the slow corner with ageing, 18 SAD lanes,
about 60,000 standard cells at synthesis and seven single-port SRAMs.

![Routed layout](doc/images/routed_layout.png)

The picture is the routed layout of run route-11 on the 245.43 x 163.62 um core:
the four window banks along the north-west, the block buffer at the south-west,
the row-above and tile buffers on the east edge, and the clock trunk on M6 and M7.

## Targets and results

The RTL is frozen at commit 9e272b5. The figures come from `make signoff` run from
a clean checkout of commit 5224088 (run record signoff-03): its full sign-off run
signoff-04 on the layout that it built (route-11), in both modes at SS, TT and FF,
and the project's own reports on that layout. signoff-05 repeated the sign-off
step on the same build at commit a894e06 and reads the same slacks. Figures that rest on the SRAMs'
typical-only timing views (power, drop, paths through the SRAMs) are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 640 cycles per block | 594 | testbench `test=workload` |
| Record latency from the last search cycle | at most 16 cycles | 14 | testbench `test=workload` |
| Core clock 1.1 GHz at SS 0.63 V 100 C, 5% OCV, +4% ageing | setup slack >= 0 | +29.6 ps | signoff-04 |
| Hold, fast corner included | hold slack >= 0 | +3.6 ps (FF) | signoff-04 |
| Clock skew, SRAM clock pins included | at most 80 ps | 27.9 ps | clock report |
| Insertion delay at SS with ageing | at most 350 ps | 262.7 ps | clock report |
| Clock trunk on M6-M7, root to every clock gate | at least 90% | 99.6% overall, at least 99.5% per gate | clock report |
| Max transition at SS aged, clock / data | 60 ps / 120 ps | 51.1 ps / 92.5 ps | transition report |
| Idle standard-cell power against sustained | at most 15% | 6.9% (3.49 mW against 50.77 mW, typical corner) | idle-power report |
| Static IR drop per rail, SRAMs at 3 mW | at most 2% | 0.88% VDD, 0.77% VSS | signoff-04 |
| SLVT share | at most 25% of cells | 4.7% (4,070 of 86,771) | layout checks |
| Signal layers | M1-M7 | M2-M7, nothing on M8-M9 | signoff-04, layout checks |
| Pin edges | streams west, records east, the rest south | all 610 pins on their edges | layout checks |
| Utilization at RTL freeze, 3:2 outline | 52% | 52.1% on 245.43 x 163.62 um, 1.5:1 | layout checks |
| Cell count at the set LANES | about 50,000 (LANES 17..24) | 60,481 at LANES 18 (33,417 at 17) | synth-07, synth-05 |
| DRC, LVS, routing | clean | 0 markers, LVS clean | signoff-04 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.0% branches | signoff-04 |
| Mutants | 85% all, 70% control | 26 of 30 (86.7%) all, 20 of 20 control | signoff-04 |

## Status

The design is signed off: SIGNOFF PASS in run signoff-05 (29 checks passed, the
rest not applicable), on the layout that `make signoff` built from a clean
checkout. That `make signoff` (signoff-04, commit 5224088) passed every design
check and all six of the project's reports, and failed only the record check,
because make passed the flow's free `scan_en` setting to the sign-off command.
With the Makefile fixed (a894e06), the sign-off step of `make signoff`
(`make signoff-full`) ran again on the same clean build and passed. Timing and
coverage figures are the same in both runs except the record's two counts.
signoff/pending is empty.

Closed:

- The specification (Dravite-VQE plan and Dravite-VQE interface, in doc/), the
  review table with every finding's test or run (Dravite-VQE design review), and
  the reference model with its cases (model/, tests/cases/).
- The RTL at full size with LANES set to 18 from the first synthesis count, passing
  all ten testbench runs at 17, 18 and 24 lanes, and frozen at 9e272b5.
- Constraints for both modes, scan (16 chains, flushed in the scan shift
  simulation), the clock tree with its M6-M7 trunk, the derived 52% outline,
  routing and GDS.
- `make signoff` from a clean checkout (signoff-04) with all six of the project's
  reports passing, and SIGNOFF PASS on that build (signoff-05).
- Mutants: 26 of 30 over all modules and 20 of 20 in control logic, after the
  testbench began to check the SRAM access counts against the plan.

Open and noticed:

- Three mutants survive (reset values in the SAD lanes and pooling that no legal
  reset shows), with the reasoning in run record mutants; it is not a proof.
- About 7,200 hold buffers, many of them on scan-in paths; reordering the chains by
  clock leaf would remove most. Hold at FF has 3.6 ps to spare.
- Global routing leaves 2 gcell edges over the router's reserve on M6, none short
  of tracks.
- The SRAMs draw 15.7 mW in idle (their clocks are not gated); this is outside the
  standard-cell limit and reported beside it.

## Building and testing

The test command is `make test` (what CI runs through `.ci/run`). It runs the
sign-off command on the lock, the design description, the testbench, coverage and the
mutants, the flow through detailed placement with its own checks, the
equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed DEF, and the floorplan and scan check. It took 14 minutes on 15 cores
from a clean checkout with an empty HOME.

`make signoff` rebuilds every stage from an empty build folder to GDS (about five
minutes), runs the sign-off command in full (about 80 minutes at
four jobs) and then the project's own reports: the clock report, the
transition report, the idle-power report, the layout checks, the scan shift
simulation and the four-state simulation after reset. Other targets: `make synth`,
`make place`, `make route`, `make final`, `make equiv`, `make check-floorplan`,
`make sim-lanes24` (the testbench at 24 lanes, outside sign-off), and each report
by its own name.

The project needs:

- the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
  signed off);
- the team's synthesis, place-and-route, simulation and equivalence tools, with their
  versions and the step each runs in the Tools note in tools/;
- OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), OpenROAD, KLayout,
  Verilator, Python 3 and ImageMagick.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench, netlist testbenches and the SRAM and clock-gate models |
| model/, tests/cases/ | the reference model and the cases it generates |
| constraints/ | one SDC per mode |
| flow/ | the flow configuration and hooks |
| scripts/ | the project's own checks and reports |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| doc/ | plan, interface and design review |
