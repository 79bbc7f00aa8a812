# Dravite-VQE

Dravite-VQE is a motion-compensated video quality engine for a four-channel UHD
contribution encoder. For every encoded 16x16 block it runs two full searches over
a +/-8 window (one in the previous source frame, one in the previous encoded frame),
forms a structural error of the block and two weights, and sends a weighted block
error to the rate controller as a 64-bit record at once. The errors are pooled into
64x64-pixel tiles and a frame score for the operator's monitor. The block is flat,
on ASAP7, with a 1.1 GHz core clock at the slow corner with ageing, 18 SAD lanes,
about 60,000 standard cells at synthesis and seven single-port SRAMs. The same RTL
at 21 lanes is the UHD 60p derivative, in the same outline and pins (section UHD
60p derivative). The block carries 137 clusters of spare cells and a metal
revision field, so that a late change can be made in the metal layers alone.

Release 1.6 is the current release of both builds. It lays out both again in all
layers from sources that keep the frame configuration over a control reset alone,
carry the repair of ENABLE defect FR-1 that releases 1.4 and 1.5 made in metal,
and are timed for an offset of up to 20 ps between the two clock pins (section
Release 1.6).

![Routed layout](doc/images/routed_layout.png)

The picture is the routed layout of run route-17 on the 245.43 x 163.62 um core:
the four window banks along the north-west, the block buffer at the south-west,
the row-above and tile buffers on the east edge, and the clock trunk on M6 and M7.
Each SRAM has its own clock gate beside its clock pin. The spare clusters are
spread over every row (doc/images/spare_cells.png). The derivative's routed
layout, 60p-route-03, is doc/images/routed_layout_60p.png.

## Targets and results

The figures are those of the 50p block in release 1.6: layout route-17 (built
from commit eb66c89, DEF sha256 `60c8a03b...43e0830a`), its recorded sign-off
run signoff-19 in both modes at SS, TT and FF, and the project's own reports on
that layout (run record route-17). The release run, signoff-20, is `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit 094c78d (tag `v1.6`): it built the same DEF byte for
byte and gave SIGNOFF PASS (29 passed, the record included) with 0 of 14 steps
failing, in 47 minutes (run record release-1.6). Figures that rest on
the SRAMs' typical-only timing views (power, drop, paths through the SRAMs) are
estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 640 cycles per block | 594 | testbench `test=workload`, signoff-19 |
| Record latency from the last search cycle | at most 16 cycles | 14 | testbench `test=workload`, signoff-19 |
| Core clock 1.1 GHz at SS 0.63 V 100 C, 5% OCV, +4% ageing | setup slack >= 0 | +30.6 ps | signoff-19 |
| Hold, fast corner included | hold slack >= 0 | +0.95 ps (FF) | signoff-19 |
| Clock skew, SRAM clock pins included | at most 80 ps | 62.5 ps | clock report |
| Insertion delay at SS with ageing | at most 350 ps | 281.6 ps | clock report |
| Clock trunk on M6-M7, root to every clock gate | at least 90% | 99.7% overall, at least 99.1% per gate (35 gates) | clock report |
| Max transition at SS aged, clock / data | 60 ps / 120 ps | 47.3 ps / 83.4 ps | transition report |
| Idle standard-cell power against sustained | at most 15% | 7.2% (3.567 mW against 49.705 mW, typical corner) | idle-power report |
| Idle SRAM power | at most 1.0 mW | 0.903 mW, leakage alone | idle-power report |
| Idle whole-block power against sustained | at most 15% | 7.5% (4.470 mW against 59.500 mW) | idle-power report |
| Static IR drop per rail, SRAMs at 3 mW | at most 2% | 0.83% VDD, 0.73% VSS | signoff-19 |
| SLVT share | at most 25% of cells | 3.8% (3,181 of 84,167); 3.9% without the spares | layout checks |
| Signal layers | M1-M7 | M2-M7, nothing on M8-M9 | signoff-19, layout checks |
| Pin edges | streams west, records east, the rest south | all 610 pins on their edges, each within 1 nm of release 1.0 | layout checks, pins check |
| Utilization at RTL freeze, 3:2 outline | 52% | 52.1% at freeze; 51.7% routed on 245.43 x 163.62 um, 1.5:1 | layout checks |
| Die area (the outline at RTL freeze) | at most 41,950 um2 | 41,943 um2 (249.75 x 167.94 um) | signoff-19 |
| Cell count at the set LANES | about 50,000 (LANES 17..24) | 60,448 at LANES 18 | signoff-19 |
| DRC, LVS, routing | clean | 0 judged markers, LVS clean, 0 routing violations | signoff-19 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.2% branches | signoff-19 |
| Mutants | 85% all, 70% control | 28 of 30 (93.3%) all, 19 of 20 (95%) control; survivors 4 and 29 proved equal from reset, 16 and 30 proved equivalent by sign-off, 15 set aside, control survivor 96 caught by the SRAM read check | signoff-19, `make mutant-proofs`, `make sram-read-check` |
| ECO views against sign-off | within 1 ps on the 20 worst setup ends at SS and hold ends at FF, both modes | largest difference 0.001 ps (signoff-20) | `make eco-compare` |
| Spare cells | about 2% of standard-cell area, a whole cluster within about 20 um of every cell | 137 clusters, 2,466 cells, 269.7 um2 (2.15%); worst distance 19.52 um | layout checks |

The layout carries 2,533 hold buffers (2,189 in route-16): 956 register to
register, 358 on SRAM inputs, 1,170 on port paths and 49 on scan paths (run
record route-17). Sign-off's power figure for the workload is 80.12 mW (80.39
mW in route-16).

## Release 1.6: both builds in all layers

Release 1.6 changes the sources of both builds in three ways and lays each out
again from synthesis (commit eb66c89).

- FRAME_SIZE and both weight tables are cleared only at a control edge at which
  both resets are asserted, as at power-up. A control reset alone clears CTRL,
  STATUS and the AXI4-Lite state and keeps the frame configuration, so a CTRL
  write that sets ENABLE, dropped by the reset and started again in the first
  cycle after it, resumes the core with the frame size and tables that software
  set (Dravite-VQE interface, section Control reset alone). Before, the next
  frame latched the reset values.
- rtl/ carries the repair of FR-1 (Dravite-VQE design review) that metal
  revision 1 made in releases 1.4 and 1.5: a clear of ENABLE is registered one
  control cycle ahead, and the scheduler's start condition reads it. The metal
  revision field is 0, as at every all-layer release, so ID reads 0x56510012 on
  the 50p block and 0x56510015 on the derivative, the same as releases 1.2 and
  1.3.
- The functional and shift constraints add 20 ps to the setup and hold
  uncertainty of every path between `core_clk` and `ctrl_clk`, both ways, so the
  chip may deliver either clock pin up to 20 ps ahead of the other (Dravite-VQE
  integration notes, section Clocks).

The testbench gains `test=ctrl_replay` (a CTRL write dropped by a control reset
and started again in the first cycle after it, with the next frame's records
checked against the model), `test=ctrl_reset` now expects the configuration to
stay, and the control-reset sweep of `make function-points` resumes every trial.
Both bench runs fail on the sources with the old reset of the configuration and
pass on eb66c89 at 17, 18, 21 and 24 lanes (run record route-17).

Both layouts keep the outline, the 610 pins, the grid, the spare clusters and
the clock structure, and their abstracts are identical to route-16's
(`scripts/lef_compare.py`: 0 differences), so the chip's floorplan, pin access
and routing blockages stay. Every other view is new, and the layers below M1
change too, so a chip that holds releases 1.2 to 1.5 takes a full mask set for
the block (Dravite-VQE integration notes, section Releases and revisions).

![Routed layout of the derivative](doc/images/routed_layout_60p.png)

| Figure | route-16 (50p, releases 1.2.1, 1.4) | route-17 (50p, 1.6) | 60p-route-02 (60p, 1.3, 1.5) | 60p-route-03 (60p, 1.6) |
|---|---|---|---|---|
| Configuration after a control reset alone | reset values | kept | reset values | kept |
| FR-1 (sweeps on the sources, 17/18/21/24 lanes) | 3 violations a sweep (repaired in metal by 1.4) | 0 | 3 violations a sweep (repaired in metal by 1.5) | 0 |
| Offset between the clock pins timed | none | up to 20 ps either way | none | up to 20 ps either way |
| Rate / latency (testbench) | 594 / 14 | 594 / 14 | 498 / 14 | 498 / 14 |
| Cells at synthesis (sign-off's count) | 60,176 | 60,448 | 68,210 | 68,363 |
| Standard cells placed | 84,400 | 84,167 | 95,355 | 95,370 |
| Setup at SS aged | +29.6 ps | +30.6 ps | +37.4 ps | +38.4 ps |
| Hold at FF | +1.4 ps | +0.95 ps | +3.1 ps | +2.9 ps |
| Hold buffers | 2,189 | 2,533 | 2,546 | 3,197 |
| Clock skew / insertion at SS aged | 53.9 / 270.4 ps | 62.5 / 281.6 ps | 50.5 / 273.0 ps | 52.3 / 272.3 ps |
| Mean `ctrl_clk` arrival after `core_clk` at SS (hand-off) | 16.0 ps | 0.9 ps | not recorded | 13.0 ps |
| Max transition, clock / data | 53.4 / 87.5 ps | 47.3 / 83.4 ps | 50.3 / 91.4 ps | 58.0 / 84.0 ps |
| Sign-off power on the workload (TT) | 80.39 mW | 80.12 mW | 88.29 mW | 88.09 mW |
| Idle against sustained, standard cells / block (TT) | 7.1% / 7.4% | 7.2% / 7.5% | 6.4% / 6.8% | 6.5% / 6.9% |
| Static IR drop, VDD / VSS | 0.82% / 0.73% | 0.83% / 0.73% | 0.94% / 0.88% | 0.80% / 0.74% |
| Utilization with macros | 51.8% | 51.7% | 55.8% | 56.0% |
| SLVT share | 5.4% | 3.8% | 5.9% | 5.9% |
| Coverage, lines / branches | 99.9% / 99.0% | 99.9% / 99.2% | 100% / 99.2% | 100% / 99.5% |
| Mutants, all / control | 26 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | 28 of 30 / 19 of 20 |

The release runs are `make signoff SIGNOFF_FLAGS=--release` (signoff-20) and
`make signoff VARIANT=60p SIGNOFF_FLAGS=--release` (60p-signoff-06) from clean
checkouts of commit 094c78d (tag `v1.6`): each built the DEF of its recorded run
(signoff-19, 60p-signoff-05) byte for byte and gave SIGNOFF PASS (29 passed, the
record included) with 0 of 14 steps failing, in 47 and 49 minutes side by side.
In the same checkouts `make handoff handoff-readback` with both check tests
(handoff-09, 60p-handoff-03) passed every check, with the read-back within -2.3
to +1.5 ps of flat timing at SS, -0.3 to +1.5 at TT and -0.3 to +1.2 at FF (run
record release-1.6). The route-16 and 60p-route-02 figures are those of releases
1.2.1 and 1.3; route-17's and 60p-route-03's come from the recorded runs and the
project's reports, which the release runs repeated line for line.

## Release 1.5: metal revision 1 of the UHD 60p derivative

Release 1.5 (tag `v1.5`, commit 0b8e1b2) repairs FR-1 in the metal layers of
60p-route-02 alone with the 50p revision's RTL patch at 21 lanes, and reads ID
0x56510115. At that commit `make <target> VARIANT=60p REVISION=1` builds it under
build/60p/r1/, `make final VARIANT=60p` gives 60p-route-02's DEF
(`8f4df52c...9d0328`, checked by every revision build), and the 50p revision
rebuilt from the shared change script gives its DEF byte for byte
(`c9ace226...25cff158`). The change rewires 11 spare cells of `spare_1_13`
(decode among the write registers, beside the ENABLE flop), `spare_0_7`
(the pending clear beside the commit flop) and `spare_4_10` (beside the start
gate), and moves revision bit 0 to `spare_0_13_tiehi0` (Dravite-VQE plan,
section Metal revision 1 of the 60p derivative). The cells do not all come from
the cluster nearest the ENABLE flop: with the start gates there the reset
synchronizer's path missed setup by 52.1 ps, and with the decode beside the
commit flop the write registers' outputs broke the 120 ps transition limit
(run record mr1-60p-layout-01; design review MR-14, MR-15).

![Routed layout of the derivative's metal revision 1](doc/images/routed_layout_60p_r1.png)

| Figure | 60p-route-02 (release 1.3) | Metal revision 1 (release 1.5) | Run |
|---|---|---|---|
| ID | 0x56510015 | 0x56510115 | bench |
| FR-1 sweeps on the RTL (17/18/21/24 lanes) | 3 violations in each of 8 | 0 in each of 8 | mr1-60p-function-01 |
| FR-1 on the routed netlist, 21 lanes (write / control reset) | 3 / 3 | 0 / 0 | mr1-60p-function-01 |
| Bench (10 runs), rate / latency | 498 / 14 cycles | 498 / 14 cycles | mr1-60p-signoff-01 |
| Setup at SS aged | +37.4 ps | +27.6 ps (the new path) | mr1-60p-signoff-01 |
| Hold at FF | +3.1 ps | +3.2 ps | mr1-60p-signoff-01 |
| New path: setup SS aged / hold FF / transition / wire | | +27.6 ps into `read_row[3]` / +147.2 ps / 81.2 ps / 123.0 um | mr1-60p-layout-03 (ECO views), sign-off's table of ends |
| Sign-off power (TT) | 88.29 mW | 88.29 mW | mr1-60p-signoff-01 |
| Static IR drop, VDD | 0.94% | 0.94% | mr1-60p-signoff-01 |
| Coverage, lines / branches | 100% / 99.2% | 100% / 99.2% | mr1-60p-signoff-01 |
| Mutants, all / control | 28 of 30 / 19 of 20 | 28 of 30 / 19 of 20 | mr1-60p-signoff-01 |
| Cells added, removed, moved, resized | | 0 | frozen check |
| Nets rerouted / untouched nets with moved wires | | 24 (25 in sign-off's count) / 1 (`_062094_`) | mr1-60p-layout-03 |
| Base layers against 60p-route-02's GDS | | 21 equal; differences on M2-M7, V1-V6 only | revision-xor |
| Equivalence | | equal to the patched copy; not equal to 60p-route-02's sources; no answer against the field alone | revision-equiv and its tests |
| LEF against 60p-handoff-01 | | 0 differences; ctrl_clk 370 sinks (369) | mr1-60p-handoff-01 |

The release run, mr1-60p-signoff-02, is `make signoff VARIANT=60p REVISION=1
SIGNOFF_FLAGS=--release` from a clean checkout of 0b8e1b2: SIGNOFF PASS (30
passed, the record included), 0 of 20 steps failed, 100 minutes. The hand-off,
mr1-60p-handoff-01, is `make handoff handoff-readback VARIANT=60p REVISION=1`
with both check tests and `make handoff-compare` against 60p-handoff-01 from a
clean checkout of the same commit: all passed in 63 minutes (run record
release-1.5). The 60p-route-02 figures are release 1.3's (60p-signoff-03).
Not copied here: the release run's clock, transition, idle-power and hold-class
figures (the steps passed) and the per-interface model slack against
60p-handoff-01 (the read-back passed at SS, TT and FF).

## Metal revision 1 of the 50p block (release 1.4)

Release 1.4 repairs defect FR-1 (Dravite-VQE design review) in the metal layers
of route-16 alone and reads ID 0x56510112 (METAL_REVISION 1). A clear of ENABLE
that takes effect at the edge ending a block's start cycle now stops that block:
the register bank registers such a clear one control cycle ahead
(`enable_clearing`), and the scheduler's start condition takes ENABLE AND NOT
(clearing OR control reset). The RTL change is a patch in eco/ applied to a copy
of the sources, and the layout change is a script in eco/ that rewires nine spare
cells of clusters `spare_0_10` and `spare_2_10` in a copy of route-16's routed
database (Dravite-VQE plan, section Metal revision 1). At commit 0b8e1b2 (tag
`v1.5`), where rtl/ and every script of the base are route-16's, `make final`
gives route-16's DEF and `make <target> REVISION=1` builds and checks the
revision under build/r1/. Later sources build no revision, and the scripts and
patches stay in eco/.

![Routed layout of metal revision 1](doc/images/routed_layout_r1.png)

The picture is the revision's routed layout, mr1-layout-02, which looks as
route-16 does: the change is 20 nets on M2 to M7 beside the register bank and
between it and the scheduler.

The release run, mr1-signoff-02, is `make signoff REVISION=1
SIGNOFF_FLAGS=--release` from a clean checkout of commit 9a5d72d (tag `v1.4`).
It built route-16 again with the same DEF (`195f3149...5b1e2df`), made the
change on it with the same result as mr1-layout-02 (DEF `c9ace226...25cff158`,
20 nets rerouted, no other net's wires changed), and gave SIGNOFF PASS (30
passed, the record included; frozen 12 of 12 items) with 0 of 20 steps failed, in 122 minutes on a machine shared with the
hand-off. Besides the
base's steps, those are the base-layer XOR (21 base layers equal), the ECO
views (clean in the four views, with the paths through the start condition's
input), the equivalence check (equal to the patched copy; a difference against
route-16's sources and no answer against the field's patch alone, both as
required), and the ENABLE sweeps on the patched copy and on the routed netlist.
The hand-off, mr1-handoff-01, is `make handoff handoff-readback REVISION=1` with
both check tests and `make handoff-compare` against handoff-07, from a clean
checkout of the same commit: every view with SHA256SUMS, every check and
read-back passing in 71 minutes, the read-back within -2.7 to +1.5 ps of flat
timing at SS, -0.2 to +1.3 at TT and -0.3 to +1.2 at FF, and the abstract
identical to route-16's. Against handoff-07 the control clock has one sink more
(370), and only the AXI4-Lite outputs' model setup slack moved, by 4.8 to 8.9 ps
(run records mr1-handoff-01 and release-1.4). CI (`.ci/run` on commit 2dfe00e,
ci21) passed its 5 steps in 779 s.

| Figure | route-16 (release 1.2.1) | Metal revision 1 (release 1.4) |
|---|---|---|
| ID | 0x56510012 | 0x56510112 |
| FR-1: clears on a start cycle's edge that start the block (`make function-points`, 17/18/21/24 lanes) | 3 in each of 8 sweeps | 0 in each of 8 sweeps; every frame resumes with the records of a run without the clear |
| FR-1 on the routed netlist (18 lanes, by a write / by a control reset) | 3 / 3 violations | 0 / 0 violations |
| Sustained rate / record latency (testbench) | 594 / 14 cycles | 594 / 14 cycles |
| UHD frame, all-extreme and motion | 593.20 cycles per block | 593.20 cycles per block |
| Setup at SS aged | +29.6 ps | +29.6 ps |
| Hold at FF | +1.4 ps | +1.4 ps |
| New path through the start condition's input, setup at SS aged / hold at FF | | +84.7 ps (ECO views and sign-off, into `read_row[3]`) / +107.3 ps (ECO views), 65.2 ps of transition, 85.0 um of wire |
| Clock skew / insertion at SS aged | 53.9 / 270.4 ps | 53.9 / 270.4 ps |
| Max transition, clock / data | 53.4 / 87.5 ps | 53.4 / 87.5 ps |
| Idle against sustained, standard cells / whole block (TT) | 7.1% / 7.4% | 7.1% / 7.4% (3.527 mW against 50.005 mW; 4.430 against 59.800) |
| Sign-off power on the workload (TT) | 80.39 mW | 80.39 mW |
| Static IR drop, VDD / VSS | 0.82% / 0.73% | 0.82% / 0.73% |
| SLVT share | 5.4% | 5.4% |
| Signal layers | M2-M7 | M2-M7 |
| Hold buffers | 2,189 | 2,189 (the same cells) |
| Cells added, removed, moved or resized | | 0 (sign-off's frozen check) |
| Nets rerouted / other nets with changed wires | | 20 / 0 |
| Routed wire length | 604,579 um | 604,750 um |
| Spare cells left in the clusters used | `spare_0_10` 18, `spare_2_10` 18 | `spare_0_10` 11 (its tie-high shared with the revision bit), `spare_2_10` 16 |
| Coverage, lines / branches | 99.9% / 99.0% | 99.9% / 99.0% |
| Mutants, all / control | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20, the same draw and survivors |

The route-16 figures are those of release 1.2.1 (signoff-17 and the reports
on route-16). The revision's come from its recorded sign-off run
mr1-signoff-01 (recorded from the working tree that is commit d975540) and the
project's reports on
mr1-layout-02 (run records mr1-layout-01 and mr1-function-01). The revision
keeps every cell where route-16 has it, so the clock, transition, power and
hold-buffer figures move by less than their last digit. The one new sink on the
clock tree is the spare flop that holds `enable_clearing`; it is not a scan flop,
so that logic is not covered by scan test.

Release 1.5 took the same revision on the UHD 60p derivative, and release 1.6
carries the repair in the all-layer sources of both builds.

## UHD 60p derivative (release 1.3)

The derivative is the same RTL at 21 SAD lanes, for encoders of UHD at 59.94
and 60 frames per second. 32,400 blocks 60 times a second leave 566 cycles per
block at 1.1 GHz, and the specification's share of that budget (640 of 679) is
533 (Dravite-VQE plan, section UHD 60p derivative). The derivative keeps the 50p
block's outline, pins, grid, clock structure, spare clusters and revision field,
so the four engines of a 60p encoder take the 50p block's slots, and its abstract
is identical to the 50p block's. Its limits (signoff/dravite_vqe_60p.limits.toml)
are the 50p limits with a cell ceiling of 134,000, a rate of at most 533 cycles
per block and the die at most 41,950 um2. No RTL file changed. ID reads
0x56510015, whose bits 7:0 are the lane count (0x56510012 on the 50p block). The
views keep the cell name `dravite_vqe` (Dravite-VQE integration notes, section
UHD 60p derivative).

The derivative's layout of release 1.3, 60p-route-02, has the macros where the
50p block has them, and the lane array in the middle of the core, denser (the
picture in section Release 1.6 is its successor, 60p-route-03).

`make <target> VARIANT=60p` builds and checks the derivative under build/60p/
with its design description (design_60p.json, the same files with
`VQE_LANES=21`), its sign-off configuration (signoff/dravite_vqe_60p.toml) and
its clock reference (constraints/clock_reference_60p.tcl). At release 1.3
`make <target>` alone still built the 50p block as released: clean builds of
commit f879f0d (the last change to a shared flow script) and of commit 299468c
gave route-16's DEF byte for byte (`195f3149...5b1e2df`). The derivative's
release run, 60p-signoff-03, is `make signoff VARIANT=60p SIGNOFF_FLAGS=--release`
from a clean checkout of commit adabd92: SIGNOFF PASS (29 passed, the record
included) and 0 of 13 steps failed, in 108 minutes on a machine shared with the
hand-off. It built layout 60p-route-02 (DEF
`8f4df52c...9d0328`), the same DEF as the recorded run 60p-signoff-02. Its
hand-off, 60p-handoff-01, is `make handoff handoff-readback VARIANT=60p` with
both check tests and `make handoff-compare` against release 1.2.1's views, from
a clean checkout of the same commit: every view written and every check and
read-back passing in 91 minutes on a shared machine, the read-back within -1.9
to +1.6 ps of flat timing at SS, -0.1 to +1.2 at TT and -0.2 to +0.9 at FF, and
the abstract identical to the 50p block's (run records 60p-route-01,
60p-function-01 and 60p-handoff-01).

The 50p figures are those of release 1.2.1 (route-16, signoff-13 and
signoff-17). The derivative's come from 60p-route-02 and its release run
60p-signoff-03, whose sign-off figures equal those of 60p-signoff-02.

| Figure | 50p block | 60p derivative |
|---|---|---|
| SAD lanes | 18 | 21 |
| Sustained rate (limit 640 / 533) | 594 cycles per block | 498 cycles per block |
| Narrowest frame that meets the limit (`make function-points`) | 2 blocks wide (642 at 1) | 2 blocks wide (546 at 1) |
| Record latency (limit 16) | 14 cycles | 14 cycles |
| Cells at synthesis | 60,199 | 68,217 (68,210 in sign-off's count), planned 68,200 |
| Standard cells placed (layout checks) | 84,400 | 95,355 |
| Standard-cell area, taps included | 12,574.2 um2 | 14,190.3 um2 |
| Utilization with macros, die 41,943 um2 | 51.8% | 55.8% (52% not met, see below) |
| Setup at SS aged | +29.6 ps | +37.4 ps (lane 3's row tree) |
| Hold at FF | +1.4 ps | +3.1 ps (`axil_wdata[1]` into the register bank) |
| Hold buffers | 2,189 | 2,546 (871 register to register, 805 SRAM inputs, 831 ports) |
| Sign-off power on the workload (TT) | 80.39 mW | 88.29 mW |
| Idle against sustained, standard cells (limit 15%) / whole block (TT) | 7.1% / 7.4% | 6.4% / 6.8% (3.737 mW against 58.031 mW; 4.640 against 67.800) |
| Idle SRAMs (limit 1.0 mW) | 0.903 mW | 0.903 mW |
| Static IR drop, VDD / VSS (limit 2%) | 0.82% / 0.73% | 0.94% / 0.88% |
| Clock skew / insertion at SS aged (limits 80 / 350 ps) | 53.9 / 270.4 ps | 50.5 / 273.0 ps |
| Clock trunk on M6-M7, overall / least gate (limit 90%) | 99.7% / 99.5% | 99.7% / 99.3% (38 gates) |
| Max transition, clock / data (limits 60 / 120 ps) | 53.4 / 87.5 ps | 50.3 / 91.4 ps |
| SLVT share | 5.4% | 5.9% |
| Spare cells | 137 clusters, 2,466 cells, 269.7 um2 (2.14%) | the same clusters (1.90% of the standard-cell area), worst distance 19.55 um |
| Coverage, lines / branches | 99.9% / 99.0% | 100% / 99.2% |
| Mutants, all / control | 26 of 30 / 19 of 20 | 28 of 30 / 19 of 20 |
| DRC, LVS, routing | clean | clean |

The requirements' 52% utilization at RTL freeze derived the 50p outline. At 21
lanes it would need about 43,130 um2 of core, more than the derivative's die
limit allows, so the derivative keeps the 50p outline at 55.8% and the layout
checks hold it to 56% +/- 2. That departure stays open. The first layout
(60p-route-01) failed sign-off's port-buffer rule on `axil_araddr[6]`, whose
buffer the timing repair of placement had taken out (60p-signoff-01); the ECO
stage now buffers such a port, and the 50p block passes through it unchanged.

## Status

Release 1.6 (tag `v1.6`) is the current release of both builds: route-17 for the
50p block and 60p-route-03 for the UHD 60p derivative, laid out in all layers
from commit eb66c89 and signed off under the release bars from clean checkouts
(section Release 1.6). Both release runs and both hand-offs used commit 094c78d; the later commits add
documents, pictures and records. signoff/pending is empty.

Closed in release 1.6:

- A control reset alone keeps FRAME_SIZE and both weight tables, which only both
  resets together clear, so a CTRL write replayed after the reset resumes the
  core with the configuration that software set. `test=ctrl_replay` and the
  resumed control-reset sweeps fail on the old reset and pass now, at 17, 18,
  21 and 24 lanes (run record route-17). The interface and integration notes
  state the behaviour (Dravite-VQE interface, sections Registers, Resets and
  Control reset alone).
- FR-1 is repaired in rtl/ and so in both all-layer layouts: the ENABLE sweeps
  pass with 0 violations at 17, 18, 21 and 24 lanes, by a write and by a control
  reset. The flop that registers the clear is now a scan flop (chain 15).
- The two clock pins may be up to 20 ps apart either way at every corner. The
  functional and shift constraints time every path between the clocks with that
  offset, sign-off and the hand-off SDCs carry it, and the integration notes
  give the offset and ask the chip to balance both pins of an engine to each
  other (Dravite-VQE integration notes, section Clocks).
- Six statements of the interface and the plan that did not match the design
  (write strobes, the ENABLE clear, the record latency of 13 cycles at 17 lanes
  and 14 at 18 to 24, FRAME_CYCLES, FRAME_DONE and `cur_tready`).

Closed earlier and still true: the specification, the review table and the
reference model; the RTL at full size; scan (16 chains, flushed by the scan
shift simulation); the clock tree with its M6-M7 trunk; SRAM clock gating with
the SRAM read check; the spare clusters and the metal revision field with
their checks; the ECO stage and its views (`make eco-compare`); the pins of
release 1.0 (`make pins-check`); the UHD frame run; the hand-off with its
read-back; and the metal-only change stage, whose releases 1.4 and 1.5 build
at commit 0b8e1b2.

Open and noticed:

- ID cannot tell release 1.6 from releases 1.2 and 1.3: METAL_REVISION is 0 at
  every all-layer release, so the 50p block reads 0x56510012 and the derivative
  0x56510015 as before. Software that must know whether the configuration
  survives a control reset, or whether FR-1 is repaired, cannot learn it from
  the block.
- How much offset between the clock pins the layouts take beyond the 20 ps
  that they are timed for was not measured.
- Hold at FF has 0.95 ps on the 50p block, on `scan_in[8]` into the shift
  input of the first register of its chain (functional mode), the class that
  bound release 1.2.1 at 1.4 ps. The flow's hold repair read it above its
  margin on estimated wires, and the ECO stage repairs misses only. No margin
  was added.
- Hold buffers rose to 2,533 on the 50p block and 3,197 on the derivative
  (2,189 and 2,546 before). The paths between the clocks need 20 ps more hold
  now, but which register pairs took the register-to-register buffers (956 and
  1,297) was not traced.
- The derivative's largest clock transition is 58.0 ps against 60 ps, on the
  feed to bank S0's gate, which has a repeater; the 50p block's feeds have none
  in route-17.
- The derivative's utilization is 56.0% on the 50p outline, against the
  requirements' 52% at RTL freeze; 52% at 21 lanes would need about 43,130 um2
  of core (design review UR-2). Its views carry the cell name `dravite_vqe`, as
  the 50p block's do (UR-8).
- A frame one block wide runs at 642 cycles per block at 18 lanes (limit 640)
  and 546 at 21 (limit 533); frames two or more blocks wide meet both.
- The context half of mutant 13's proof gave no answer within 30 minutes at 21
  lanes, and mutant 15 (the test enable of SAD lane 2's clock gate held high)
  is not shown. Control mutant 96 (the upper vector's y loaded at every edge,
  95 in earlier draws) survives sign-off's bench; the SRAM read check, outside
  that bench, catches it.
- Output port slack counts from the mean arrival without credit for the clock
  path shared with a reference pin, and the timing models' clock-to-output arcs
  carry no derate (Dravite-VQE integration notes).
- Gates that synthesis writes with two inputs on one net were counted on
  route-14 only (13,142 after routing).
- The hand-off GDS differs between clean builds in its date fields; every other
  view and the DEF are equal. The read-back leaves the 274 spare flops' tied
  clocks out of its check_setup count.
- Open review findings (Dravite-VQE design review): no per-lane spare report,
  little hold capacity among the spares near the SRAM pins, and the ECO
  comparison not covering SS hold and FF setup.
- The ASAP7 technology LEF has no antenna rules and no diode cell, so sign-off's
  antenna check has nothing to judge. Global routing leaves 1 gcell edge over
  the router's reserve, none short of tracks. The idle SRAM figure is almost all
  leakage from typical-only views.
- The testbench is not locked: the lock holds the two limits files and
  tests/cases only. Release 1.6 changes the bench's expectation after a control
  reset and adds `test=ctrl_replay`.

## Building and testing

The test command is `make test` (what CI runs through `.ci/run`). It runs the
sign-off command on the lock, the design description, the testbench, coverage and the
mutants, the flow through detailed placement with its own checks, the
equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed DEF, and the floorplan and scan check, all on the 50p block. It took
9 minutes (554 s, run ci22) from a clean checkout of 1731822 with an empty
environment and HOME.

`make signoff` rebuilds every stage from an empty build folder to GDS, the ECO
stage included, and then runs its fourteen steps, each even when an earlier one
failed:

1. `signoff-full`, the sign-off command in full (35 minutes at eight jobs in
   signoff-13);
2. `clock-report`, skew, insertion, the trunk and every gate's enable;
3. `transition-report`, clock and data transitions at SS aged;
4. `idle-power-report`, idle against sustained power at TT, SRAMs and spares
   included;
5. `layout-checks`, outline, utilization, pins, SLVT share, layers and the
   spare clusters;
6. `scan-shift-sim`, the flush of all 16 chains on the routed netlist;
7. `xcheck-sim`, the four-state run after reset on the RTL and the netlist;
8. `hold-classes`, the hold buffers by class;
9. `mutant-proofs`, the proofs of the mutants that no port shows;
10. `sram-read-check`, the SRAM read check on the RTL;
11. `pins-check`, every signal pin within 1 nm of release 1.0;
12. `eco-compare`, the ECO stage's views against this sign-off run;
13. `uhd-frame`, a whole UHD frame and the all-extreme frame on the RTL;
14. `function-points`, the ENABLE sweeps by a write and by a control reset, with
    every held frame resumed, STATUS.RUNNING after a write, and the rate by frame
    width.

`make signoff SIGNOFF_FLAGS=--release` applies the release bars. Built pictures
stay in build/; `make doc-pictures` copies them into doc/images without date
fields, as a separate step. Other targets: `make synth`, `make place`, `make
route`, `make final`, `make equiv`, `make check-floorplan`, `make eco-demo` (the
ECO stage on a planted violation), `make eco-compare ECO_SIGNOFF_DIR=...` (the
ECO stage's views of a signed-off DEF against that sign-off run), `make
metal-eco-demo` and `make metal-eco-tests` (the metal-only change on its planted
change and on bad inputs), `make metal-eco-frozen` (sign-off's frozen check on
that change), `make spare-checks-test` (the spare checks on planted faults), `make
spare-picture`, `make clock-branch` (one gate's branch and one path's clock),
`make tied-inputs` (gates with inputs on one net), `make sim-lanes17`, `make
sim-lanes18` and `make sim-lanes24` (the testbench at other lane counts, outside
sign-off), `make sram-read-check-test` (the SRAM read check on planted bad
takes), `make uhd-frame-test` (five planted bad records), `make function-points`
(the ENABLE clear at a block start by a write and by a control reset, STATUS.RUNNING
after a write, and the rate by frame width) and `make function-points-test`,
`make clock-reference` (the clock reference of a new layout, to be committed),
`make handoff-compare HANDOFF_BASE=...` (the abstract and clock arrivals against
an earlier hand-off), and each report by its own name.

Every target takes `VARIANT=60p` for the UHD 60p derivative, which builds under
build/60p/ with its own design description, sign-off configuration and clock
reference (section UHD 60p derivative). `make sim-lanes21` runs the testbench at
21 lanes, and `make function-points` covers 21 lanes against 533 cycles per block.

`REVISION=1` built metal revision 1 of each build (releases 1.4 and 1.5) from
commit 0b8e1b2 (tag `v1.5`), where `make signoff REVISION=1` ran twenty steps
(sections Metal revision 1 of the 50p block and Release 1.5). The sources have
changed since, so this tree stops with an error on it; the change scripts,
patches and revision configurations stay in eco/, design_r1.json,
design_60p_r1.json and signoff/, outside the build and CI. The tools that run each step are listed in
tools/README.rst.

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

The port delays in the SDCs count from the mean clock arrival at the registers,
fixed once from the routed layout in constraints/clock_reference.tcl (`make
clock-reference`); sign-off and every hand-off session read it, and the hand-off
stops if the committed file is not that of the layout. The build also checks the
LEF's pins against the DEF and times each mode's SDC at SS, TT and FF in plain
OpenSTA against the signed-off one (`make handoff-check-test` shows each check
failing on a bad copy). `make handoff-readback` reads the LEF
and the models of all three corners back as the chip team will and compares the
port slacks with the flat timing at each corner. The integration notes (doc/) give
pins, clocks, budgets, resets, scan and power.

The project needs:

- the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
  signed off);
- the team's synthesis, place-and-route, simulation and equivalence tools, with their
  versions and the step each runs in the Tools note in tools/;
- OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), OpenROAD and OpenSTA,
  KLayout, Verilator, SymbiYosys with Yosys and Yices, tclsh with tcllib, Python 3
  and ImageMagick.

## Release 1.2

Release 1.2 (tag `v1.2`, build judged on commit 0ffe6bb) makes the block ready
for a late change in the metal layers alone (Dravite-VQE plan, section ECO
readiness). The RTL gains only the metal revision field in ID bits 15:8, driven by
eight tie-low cells (0 at every all-layer release). The flow places 137 clusters
of 18 spare cells before global placement, each with both tie cells, and the ECO
stage's views now agree with sign-off. The outline, pins, grid and clock
structure are release 1.1's. The release run is signoff-14 (run record release-1.2); CI (`make test`) passed from a clean checkout of a016f4e with an empty HOME (5 passed, 398 s).

Release 1.1 (route-14, signoff-11) against release 1.2 (route-16, signoff-13):

| Figure | 1.1 | 1.2 |
|---|---|---|
| Cells at synthesis | 60,429 | 60,199 |
| Standard cells placed (layout checks) | 81,299 | 84,400 (81,934 without spares) |
| Standard-cell area, taps included | 12,261.9 um2 | 12,574.2 um2 |
| Utilization, macros included | 51.0% | 51.8% |
| SLVT share | 6.1% | 5.4% (5.5% without spares) |
| Spare cells | none | 137 clusters, 2,466 cells, 269.7 um2 (2.14%) |
| Setup at SS aged | +28.8 ps | +29.6 ps |
| Hold at FF | +6.1 ps | +2.8 ps |
| Hold buffers | 1,717 | 2,189 |
| Power, workload at TT | 80.05 mW | 80.39 mW |
| Idle whole block against sustained | 7.3% | 7.4% |
| Spare-cell leakage at TT | none | 0.0026 mW |

Hold at FF lost 3.3 ps on scan inputs into the first registers of their chains,
and the hold buffers rose, mostly on two window banks' inputs, whose SRAM clocks
now arrive later (run record route-16). The ECO stage's views read release 1.1's
layout 6.4 ps below sign-off for setup, and now agree to 0.001 ps (run record
eco-02). The timing models of all three corners are read back; the read-back's
`rec_tready` miss came from the model writer timing two inputs on one net as
switching together, which the model sessions now turn off (run record
handoff-03). The metal-only change was shown once on this base (run record
metal-eco-01).

What stays open at the release is listed under Status.

Release 1.2.1 (tag `v1.2.1`, commit 9fdf34f) is release 1.2's layout with its
hand-off. The hand-off of route-16 from a clean checkout of a016f4e had stopped
at its SDC check (handoff-04, kept in the run table and in run record
release-1.2): each session let sign-off's helper pick its own register near the
mean clock arrival. The port budgets now count from the mean early and late
arrival fixed once from route-16, which sign-off, the hand-off, its checks and
the read-back all read. The flow still lets the helper choose, and the DEF is
route-16's. From clean checkouts of 9fdf34f, signoff-17 (`make signoff
SIGNOFF_FLAGS=--release`) gave SIGNOFF PASS with 0 of 13 steps failed in
74 minutes on a shared machine, and handoff-07 (`make handoff handoff-readback`, then the check tests
and `make handoff-compare` against release 1.1's views) passed in 57 minutes on a
shared machine. The
read-back put every interface within -2.7 to +1.5 ps of flat timing at SS, -0.2
to +1.3 ps at TT and -0.3 to +1.2 ps at FF (allowed -5.0 to +2.0), and the
abstract is identical to release 1.1's (run record handoff-07). The same commit
adds the UHD frame run and the directed control and rate runs, which found
defect FR-1.

## Release 1.1

Release 1.1 (tag `v1.1`, build judged on commit e9dce7e) gates each SRAM's clock
when the memory is not accessed, to recover idle power. Nothing else in the RTL
changed. The layout is route-14 on the same outline, pins and grid. Commit
e9dce7e is the last commit that changes anything a build reads, and the tagged
commit adds only records, pictures, documents and this README. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of e9dce7e (signoff-12) gave
SIGNOFF PASS with nothing open and all ten project steps passing, and every
figure of that release's README agreed with it (run record release-1.1). `make
handoff` and its read-back ran from a clean checkout of commit bd5ee54, which
builds the same layout (run record handoff-02).

Power at TT from the idle-power report, release 1.0 (route-12) against release
1.1 (route-14), in mW:

| Run of the testbench | Standard cells | SRAMs | Whole block |
|---|---|---|---|
| sustained (`test=workload`), 1.0 | 49.970 | 21.630 | 71.600 |
| sustained (`test=workload`), 1.1 | 49.605 | 9.795 | 59.400 |
| idle (`test=idle`), 1.0 | 3.492 | 15.708 | 19.200 (26.8%) |
| idle (`test=idle`), 1.1 | 3.457 | 0.903 | 4.360 (7.3%) |

Sign-off's power figure for the workload fell from 92.29 to 80.05 mW. Setup at SS
aged fell from +32.6 to +28.8 ps on a lane adder path that the SRAM gates do not
touch, and hold at FF rose from +5.2 to +6.1 ps (run record route-14).

What stayed open at that release: the `rec_tready` line of the SS read-back, the
TT and FF models not read back, and the ECO stage's views 6.4 ps below sign-off,
which release 1.2 closes; mutant 15 unshown and control mutant 95 outside
sign-off's bench, which stay open.

## Release 1.0

Release 1.0 (tag `v1.0`, commit 2e64d84) is the block as signed off on route-12,
and it stays buildable from that commit. Its build was judged on commit 200b460,
the last commit that changes anything a build reads: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout (signoff-08) gave SIGNOFF PASS
with nothing open and all eight project steps passing, and every figure of that
release's README agreed with it. `make handoff` with its read-back and
check tests also ran from a clean checkout of that commit. The tagged commit adds
only records and this README (run record release-1.0).

What stayed open at that release: mutant 13 unshown, the timing models'
clock-to-output arcs without derates, the hold buffers on port paths and SRAM
inputs, and the SRAMs' ungated idle power (15.7 mW at TT), which release 1.1
closes.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the testbench, netlist testbenches and the SRAM and clock-gate models |
| model/, tests/cases/ | the reference model and the cases it generates |
| constraints/ | one SDC per mode, and the clock reference of each build's released layout |
| design.json, design_60p.json | the design descriptions of the 50p block and of the 60p derivative |
| flow/ | the flow configuration and hooks |
| scripts/ | the project's own checks and reports |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configurations of both builds, the locked limits and the pending list |
| eco/ | the RTL patch and change scripts of metal revision 1 (releases 1.4 and 1.5), which build at commit 0b8e1b2 |
| runs/ | the run table, the recorded sign-off figures and a record of each run that decided something |
| tests/mutants/ | the proofs of the mutants that no port shows |
| tests/sram/ | the SRAM read check's targets and its planted bad takes |
| tests/metal_eco/ | the planted metal-only change, its RTL patch and the changes that the stage must refuse |
| tests/uhd/, tests/function/ | the UHD frame run and the directed control and rate runs |
| doc/ | plan, interface, integration notes and design review |
