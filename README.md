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

The picture is the routed layout of run route-12 on the 245.43 x 163.62 um core:
the four window banks along the north-west, the block buffer at the south-west,
the row-above and tile buffers on the east edge, and the clock trunk on M6 and M7.

## Targets and results

The RTL is frozen at commit 9e272b5. The figures come from the layout route-12
(commit c785ce9: scan chains stitched again after the clock tree, SRAM clocks one
stage ahead of their registers, the post-route ECO stage), its full sign-off run
signoff-06 (recorded with `--record`) in both modes at SS, TT and FF, and the
project's own reports on that layout. signoff-07, `make signoff` under the release
bars from a clean checkout of commit 13ed2c9, rebuilt the same layout byte for byte
and gave the same figures (run record signoff-06). Figures that rest on the SRAMs'
typical-only timing views (power, drop, paths through the SRAMs) are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 640 cycles per block | 594 | testbench `test=workload` |
| Record latency from the last search cycle | at most 16 cycles | 14 | testbench `test=workload` |
| Core clock 1.1 GHz at SS 0.63 V 100 C, 5% OCV, +4% ageing | setup slack >= 0 | +32.6 ps | signoff-06 |
| Hold, fast corner included | hold slack >= 0 | +5.2 ps (FF) | signoff-06 |
| Clock skew, SRAM clock pins included | at most 80 ps | 48.0 ps | clock report |
| Insertion delay at SS with ageing | at most 350 ps | 266.0 ps | clock report |
| Clock trunk on M6-M7, root to every clock gate | at least 90% | 99.6% overall, at least 99.5% per gate | clock report |
| Max transition at SS aged, clock / data | 60 ps / 120 ps | 55.4 ps / 88.4 ps | transition report |
| Idle standard-cell power against sustained | at most 15% | 7.0% (3.49 mW against 49.97 mW, typical corner) | idle-power report |
| Static IR drop per rail, SRAMs at 3 mW | at most 2% | 0.92% VDD, 0.84% VSS | signoff-06 |
| SLVT share | at most 25% of cells | 5.4% (4,444 of 81,630) | layout checks |
| Signal layers | M1-M7 | M2-M7, nothing on M8-M9 | signoff-06, layout checks |
| Pin edges | streams west, records east, the rest south | all 610 pins on their edges | layout checks |
| Utilization at RTL freeze, 3:2 outline | 52% | 52.1% at freeze; 51.2% routed on 245.43 x 163.62 um, 1.5:1 | layout checks |
| Die area (the outline at RTL freeze) | at most 41,950 um2 | 41,943 um2 (249.75 x 167.94 um) | signoff-06 |
| Cell count at the set LANES | about 50,000 (LANES 17..24) | 60,474 at LANES 18 (33,417 at 17) | synth-07, synth-05 |
| DRC, LVS, routing | clean | 0 markers, LVS clean | signoff-06 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.0% branches | signoff-06 |
| Mutants | 85% all, 70% control | 26 of 30 (86.7%) all, 20 of 20 control; of the 4 survivors, 3 proved equal from reset, 1 unshown (27 of 30 in signoff-07) | signoff-06, `make mutant-proofs` |

The layout carries 2,316 hold buffers, against 7,193 in route-11, and 41 of them
on scan shift paths, against 4,292 (run record hold-01).

## Status

The design is signed off on route-12. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit 13ed2c9 (signoff-07) gave SIGNOFF PASS (29 checks passed,
the record and the die-area goal among them, the rest not applicable), and all
eight of the project's steps passed: the clock, transition and idle-power reports,
the layout checks, the scan shift simulation, the four-state run after reset, the
hold classes and the mutant proofs. The same run on commit 200b460 (signoff-08)
passed as well, with the same figures. signoff/pending is empty.

Closed:

- The specification (Dravite-VQE plan and Dravite-VQE interface, in doc/), the
  review table with every finding's test or run (Dravite-VQE design review), and
  the reference model with its cases (model/, tests/cases/).
- The RTL at full size with LANES set to 18 from the first synthesis count, passing
  all ten testbench runs at 17, 18 and 24 lanes, and frozen at 9e272b5.
- Constraints for both modes, scan (16 chains, stitched again by clock gate and
  leaf after the tree and flushed in the scan shift simulation), the clock tree
  with its M6-M7 trunk, the derived 52% outline, routing, the post-route ECO stage
  (run record eco-01, shown on a planted setup miss) and GDS.
- Hold buffers by class before and after (run record hold-01).
- Mutants: 26 of 30 over all modules and 20 of 20 in control logic; survivors 4,
  29 and 30 are proved equal to the RTL from a legal reset (run record mutants).
- Hand-off views (`make handoff`), their read-back under a chip-side top (`make
  handoff-readback`, run record handoff-01) and the integration notes (Dravite-VQE
  integration notes).

Open and noticed:

- Mutant 13 (the test enable of SAD lane 2's clock gate held high, so the lane is
  clocked in every cycle) survived in signoff-06; in signoff-07 sign-off's own
  analysis set it aside. No port test can show it. The context half of its proof
  passes, the lane half gave no answer in 16 minutes, so it is not shown (run
  record mutants).
- The timing models' clock-to-output arcs carry no derate; the chip derates the
  block's instance, as the integration notes say (run record handoff-01). Only
  the SS model was read back.
- The ECO stage's own timing views read a few ps less slack than sign-off (setup
  23.2 against 32.6 ps), most likely from the extraction; not traced.
- 961 hold buffers stay on port paths and 744 on SRAM inputs, for the reasons in
  run record hold-01. Hold at FF has 5.2 ps to spare.
- Global routing leaves 5 gcell edges over the router's reserve, none short of
  tracks.
- The SRAMs draw 15.7 mW in idle (their clocks are not gated); this is outside the
  standard-cell limit and reported beside it.

## Building and testing

The test command is `make test` (what CI runs through `.ci/run`). It runs the
sign-off command on the lock, the design description, the testbench, coverage and the
mutants, the flow through detailed placement with its own checks, the
equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed DEF, and the floorplan and scan check. It took 14 minutes on 15 cores
from a clean checkout with an empty HOME.

`make signoff` rebuilds every stage from an empty build folder to GDS, the ECO
stage included (about five minutes), runs the sign-off command in full (43 minutes
at eight jobs in signoff-06) and then the project's own reports: the clock report,
the transition report, the idle-power report, the layout checks, the scan shift
simulation, the four-state simulation after reset, the hold buffers by class and
the mutant proofs. `make signoff SIGNOFF_FLAGS=--release` applies the release
bars. Other targets: `make synth`,
`make place`, `make route`, `make final`, `make equiv`, `make check-floorplan`,
`make eco-demo` (the ECO stage on a planted violation), `make sim-lanes24` (the
testbench at 24 lanes, outside sign-off), and each report by its own name.

## Hand-off

`make handoff` writes the chip team's views from the layout that sign-off judges
into build/handoff/, with a SHA256SUMS file. None of them is committed.

| View | File |
|---|---|
| GDS as signed off | dravite_vqe.gds |
| LEF abstract (M1-M7 blocked, VDD and VSS as M9 pins) | dravite_vqe.lef |
| Liberty at SS 0.63 V 100 C aged, TT, FF | dravite_vqe_SS.lib, _TT.lib, _FF.lib |
| Verilog netlist, and with supply pins | dravite_vqe.v, dravite_vqe_supplies.v |
| SPEF per corner | dravite_vqe_SS.spef, _TT.spef, _FF.spef |
| SDC per mode and corner, every delay a number | dravite_vqe_func_SS.sdc and five more |
| Scan chain order | dravite_vqe_scan_chains.txt |
| Clock arrivals, clock, transition and idle-power reports | dravite_vqe_clocks.txt, _clock_report.txt, _transition_report.txt, _idle_power_report.txt |

The build also checks the LEF's pins against the DEF and times each resolved SDC
in plain OpenSTA against the signed-off one. `make handoff-readback` reads the LEF
and the SS model back as the chip team will and compares the port slacks with the
flat timing. The integration notes (doc/) give
pins, clocks, budgets, resets, scan and power.

The project needs:

- the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
  signed off);
- the team's synthesis, place-and-route, simulation and equivalence tools, with their
  versions and the step each runs in the Tools note in tools/;
- OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), OpenROAD and OpenSTA,
  KLayout, Verilator, SymbiYosys with Yosys and Yices, tclsh with tcllib, Python 3
  and ImageMagick.

## Release 1.0

Release 1.0 (tag `v1.0`) is the block as signed off on route-12. Its build was
judged on commit 200b460, the last commit that changes anything a build reads:
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout (signoff-08) gave
SIGNOFF PASS with nothing open and all eight project steps passing, and every
figure of the table above agreed with it. `make handoff` with its read-back and
check tests also ran from a clean checkout of that commit. The tagged commit adds
only records and this README (run record release-1.0).

What stays open at the release is listed under Status: mutant 13 unshown, the
timing models' clock-to-output arcs without derates, the hold buffers on port
paths and SRAM inputs, and the SRAMs' ungated idle power.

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
| tests/mutants/ | the proofs of the mutants that no port shows |
| doc/ | plan, interface, integration notes and design review |
