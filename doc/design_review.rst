Dravite-VQE design review
=========================

The architecture and the sign-off limits were reviewed before any design work.
Rows DR-1 to DR-11 are the findings of that review, rows SR-1 to SR-3 the
cases of the second review of the plan, rows CR-1 to CR-4 the findings of the
review of the first signed-off layout (route-11), rows GR-1 to GR-11 the
findings of the review of the SRAM clock gates of release 1.1, read against the
plan, the interface and the RTL before any layout was built, and rows ER-1 to
ER-15 the findings of the review of the plan's ECO readiness for release 1.2.
Row FR-1 is a finding of the review of the function of release 1.2 against the
interface. It is closed in metal revision 1 of the 50p block (release 1.4) and
of the 60p derivative (release 1.5), and in the all-layer sources from commit
eb66c89, so the layouts of release 1.6 (route-17 and 60p-route-03) carry the
repair in every layer. Rows
MR-1 to MR-13 are the findings of the review of the 50p revision's RTL patch,
change script and plan section (Dravite-VQE plan, section Metal revision 1)
against the interface, before its layout was kept, and rows MR-14 and MR-15
the findings on the derivative's change before its layout was kept. Rows UR-1 to UR-13 are the findings of the review of the plan's
UHD 60p derivative (section UHD 60p derivative) against the rest of the plan and the
RTL at 21 lanes; UR-2 and UR-8 are open. Every other fix is in Dravite-VQE plan and
Dravite-VQE interface as they stand. The
runs named in rows DR-1 to GR-11 have been run on release 1.1, and those in the
ER rows on the layouts that their run records name. Where a row says open,
nothing covers that part yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - ``rec_tready`` held low over the end of a tile row. Blocks 4j to 4j+4
       start while earlier records are still about 14 cycles from the queue,
       block 4j+3 brings two records, and five records meet four entries, so
       one is lost.
     - high
     - A block reserves one credit per record (two when it completes a tile)
       before its searches start, and a credit returns when its record leaves.
     - ``test=stalls seed=1`` and ``seed=2``, random ``rec_tready`` stalls over
       tile-completing blocks, records checked one by one against the
       reference model
   * - DR-2
     - UHD's 135 block rows leave 3 rows below the last full tile row, which
       never reach row 4t+3. Their tiles send no record, ``rec_tlast`` never
       comes and the entries leak into the next frame. The first frame after
       reset adds to unknown tile entries, and block row 0 takes the last
       frame's vectors as upper neighbours.
     - high
     - Frame size registers latched per frame. The first block of a tile writes
       its entry. A tile completes at row 4t+3 or the last row, and at column
       4u+3 or the last column. ``rec_tlast`` marks the frame's last record. A
       neighbour outside the frame is absent.
     - ``test=small`` (7x6 and 1x1 blocks, two frames back to back),
       ``test=core_reset`` (reset in mid-frame, then a full frame), gate-level
       runs of every test from three random starts and all ones on the
       synthesized and routed netlists (sign-off gate-level check, passed)
   * - DR-3
     - The plan's registers already take about 11 cycles after the last window
       read. One more stage for the minimum, a table read across the die or a
       wide multiply gives 16 or 17 against the limit of 16.
     - medium
     - N, m and X are ready before the encoded search ends, and the sixteen
       candidate errors are formed during it on one multiplier. Tables are
       copied into the core and an empty queue is bypassed. The tail is the
       minimum, the coherence index and a 16-to-1 select, 12 cycles in all.
       The latency starts at the last search cycle as defined.
     - ``test=workload``, ``FIGURE record_latency_cycles`` held to 16 by the
       locked goal
   * - DR-4
     - At power-up the gate enables are unknown and the reset clears them at
       the first edge, so lanes, aligner and pooling get no clock while in
       reset. Pooling's record valid stays unknown and ``rec_tvalid`` goes
       unknown, or a random valid pushes a false tile record.
     - high
     - Every clock gate is forced open while its domain's synchronized reset is
       asserted. Reset pins are held low for at least two cycles.
     - four-state simulation after reset on the RTL and the placed netlist
       (it found ``rec_tlast`` and ``rec_tuser`` unknown until the first
       record, fixed in the record queue), gate-level runs from random starts
       and all ones (sign-off gate-level check, passed)
   * - DR-5
     - ``core_rst_n`` falls 300 ps after edge n while a beat is offered and
       taken. The ready flop clears only at edge n+1, where the DMA completes a
       handshake into cleared pointers and the beat is lost. ``axil_awready``
       and ``axil_wready`` behave the same, and the write gets no response.
     - medium
     - Ready and valid outputs are gated by the domain's synchronized reset.
       With the clocked assertion of SR-1, no handshake completes from the
       second edge after the pin is sampled low.
     - ``test=core_reset`` and ``test=ctrl_reset``, with assertions that no
       handshake completes in reset and an access in the first cycle after
       each reset ends
   * - DR-6
     - In shift a lane's enable flop is a scan flop holding passing chain bits.
       With the gate's test enable tied low the lane clock pulses only when
       that bit is 1, and its chain segment drops bits.
     - medium
     - ``scan_en`` drives the test enable of every clock gate.
     - CI floorplan and scan check (test enable pins), scan shift simulation on
       the stitched netlist (all 16 chains flushed, no wrong bit)
   * - DR-7
     - An inferred gate in the structural error unit at (60, 30) hangs from a
       lane-column gate at x = 135. Its root-to-gate path is 57.5 um on M6-M7
       and 75 um of leaf net, 43% against the 90% rule.
     - high
     - One level of gating. Every gate sits beside its unit on the M6-M7 trunk,
       synthesis infers no gates, and register enables stay in logic.
     - clock report on the routed database: at least 99.5% of every gate's
       root-to-gate length on M6-M7 (layout route-11), and each gate within
       the middle 80% of its registers
   * - DR-8
     - The window banks' branch runs 147.5 um of trunk, a gate and 134 um back
       west, about 320 ps against 212 ps for a middle lane. That is about
       108 ps of skew, or about 349 ps of insertion once padded.
     - high
     - Gates beside their units, a budget of 130 ps trunk, 50 ps gate and
       120 ps leaf, and SLVT clock buffers and gates allowed.
     - clock report on the routed database at SS aged, with the SRAM clock
       pins: skew and insertion within 80 ps and 350 ps (run record cts-01 and
       the routed runs)
   * - DR-9
     - 909 ps less 27 ps uncertainty, 93 ps clock-to-output, 20 ps setup and
       28 ps clock OCV leaves 741 ps. 80 ps of skew takes it to 661 ps, or
       605 ps of SS logic after the derate, and stages sized to 680 ps miss by
       up to 80 ps.
     - medium
     - Stages are sized to about 600 ps of SS logic and wire, with up to 40 ps
       of skew between related registers and a reserve for the full 80 ps.
     - placed timing at SS aged within 5% of the period before the floorplan
       is frozen, then the sign-off slack check
   * - DR-10
     - The size check's ceiling of 100,000 cells passes a design far above the
       50,000-cell estimate.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings alone
       move the count by half. The size is held by setting ``LANES`` nearest
       50,000 cells at the first synthesis, and the count is recorded.
     - first synthesis row of the run table, the size check
   * - DR-11
     - The sign-off skew and insertion figures are reported but no goal holds
       them, so 108 ps of skew would sign off.
     - medium
     - None to the limits. Those figures count only the registers and not the
       SRAM clock pins, so the project's clock report holds skew to 80 ps and
       insertion to 350 ps, and a miss stands on the pending list.
     - clock report in ``make signoff`` on the routed database
   * - SR-1
     - ``core_rst_n`` falls 100 ps before edge n. An asynchronously asserted
       reset reaches some flops' synchronous-reset inputs before edge n and
       others after it, so the block counts clear at edge n while the record
       queue keeps its entries. The gated ``win_tready`` also falls inside the
       DMA's setup window, and the DMA can count a beat that was never taken.
     - high
     - The pin is sampled as data by a two-flop synchronizer, so assertion and
       release are both clocked. A handshake can still complete at the first
       edge after the pin is sampled low, and none from the second.
     - ``test=core_reset`` and ``test=ctrl_reset``, placed timing with the
       reset timed as an ordinary synchronous path
   * - SR-2
     - FRAME_SIZE is written for the next frame while the last block row is
       searched. With the register used directly, the blocks in flight take
       the new width, the last tile never completes and ``rec_tlast`` never
       comes. A copy taken at the next frame's first beat instead changes the
       tables of the last block, which is still being scored.
     - high
     - The frame size and both tables are copied into the core at the first
       source-search cycle of the frame's first block, and every block carries
       its own flags and products.
     - ``test=midwrite`` (writes in mid-frame, effective from the next frame),
       ``test=small`` (two frames back to back)
   * - SR-3
     - A core reset in mid-frame clears the strip and block counts while the
       DMA and the reconstruction loop go on from the middle of the frame. The
       engine takes their next beats as a frame start and scores misaligned
       data.
     - high
     - After power-up and every core reset the core waits with both input
       readies low for COMMAND.START, and software first puts both sources at
       the start of the same frame.
     - ``test=core_reset`` (reset at a frame boundary and in mid-frame, START,
       a full frame checked against the reference model)
   * - CR-1
     - route-11 carries 7,193 hold buffers, 8% of its cells, and FF hold slack
       is +3.6 ps. 4,292 of them sit on scan shift paths, because the chains
       were stitched by location before the tree and neighbours in a chain
       hang from different gates and leaves. 1,154 sit on SRAM inputs, whose
       clock came about 24 ps after the launching registers at FF.
     - medium
     - The chains are stitched again after the tree, in the order gate, leaf
       and placement, and each SRAM clock is fed two levels above its leaf.
       Scan hold buffers fell to 41 and SRAM ones to 744.
     - run record hold-01, ``make hold-classes``, scan shift simulation in
       ``make signoff``
   * - CR-2
     - The requirements list ECO scripts among the deliverables, and the flow
       has no post-route ECO stage. A miss found after routing can only be
       mended by running the flow again.
     - medium
     - The ECO stage times both modes at SS aged and FF on the routed database,
       repairs what misses with legal placement and incremental routing, and
       fails on anything left. It runs in every build.
     - run records eco-01 (``make eco-demo``, a planted setup miss repaired)
       and eco-02 (``make eco-compare``, the stage's views against sign-off)
   * - CR-3
     - Three mutants survive (reset values of ``active`` and ``tap`` in SAD
       lanes 4 and 7, and ``sum_valid`` in pooling). The reasoning that no
       legal reset shows them is written down but not shown by a run.
     - low
     - No port test can show them, so each is proved equal to the RTL by
       sequential equivalence from an arbitrary power-up state through a legal
       reset (k-induction), with controls that a port does see failing. The
       design and the draw are unchanged, and sign-off still counts them as
       survivors. A fourth, mutant 13 (lane 2's gate test enable held high),
       survived in signoff-06; only the context half of its proof closes, and
       it stays listed.
     - ``make mutant-proofs`` and ``make mutant-controls``, run record mutants
   * - CR-4
     - The die-area goal of the limits (at most 41,950 um2, the outline at RTL
       freeze) is not yet judged by sign-off.
     - low
     - The locked limits are copied, and the die of 249.75 x 167.94 um
       (41,943 um2) is unchanged.
     - signoff-06 (goal ``die_area_um2``, 41,943 um2)
   * - GR-1
     - The flow took every macro's clock pin off before the tree and looked for
       a register leaf below its former net. That net is now the SRAM gate's
       output, with no register below it, so the clock tree step would stop,
       and the plan's feed of each gate would exist in no script.
     - high
     - The flow takes each SRAM gate's CLK pin off before the tree, places the
       gate at its macro's clock pin, and after the tree feeds it from a copy
       of the buffer two levels above the nearest ungated register leaf.
     - run records route-13 and route-14 (clock tree log, clock report's SRAM lines)
   * - GR-2
     - The wrapper's ICGx2 drives the macro's 25 fF clock pin with about 120 to
       130 ps of rise transition at SS, over the 60 ps clock limit, and about
       75 ps of delay, so the SRAM pins would come about 50 ps late and bring
       back the SRAM hold buffers of CR-1.
     - high
     - The flow sizes each SRAM gate to ICGx8DC SLVT, whose output meets the
       limit with a delay close to a leaf buffer's. The wrapper keeps the
       common gate cell, as every other gate does.
     - transition report, clock report (SRAM arrivals), ``make hold-classes``
       (SRAM class), run records route-13 and route-14
   * - GR-3
     - The clock report judges each gate's distance to its sinks from their
       instance boxes. An SRAM gate's only sink is a macro, so the gate would
       be measured against the macro's corner, 20 to 84 um from its clock pin.
     - medium
     - A macro sink is measured at its clock pin.
     - clock report on route-13 and route-14
   * - GR-4
     - The pooling unit loads its tile-entry register for the first block of a
       tile too, which reads nothing, and so takes a word that follows no read.
       The plan said that read data is taken only after a read.
     - medium
     - The load is discarded (a tile's sum starts from zero), so no result
       changes and the RTL stays. The plan states the exception, and the SRAM
       read check leaves that load out by its first-block flag.
     - ``make sram-read-check``, run record sram-gates-function
   * - GR-5
     - The plan's rule that each gate's enable is registered one cycle early
       does not hold for the SRAM gates, whose enable is the macro's ``ce_in``.
       Its check ends a gate delay and the gate's setup earlier than the
       macro's own.
     - low
     - The plan states the exception and the slack it takes from. The enable
       is timed as a clock-gating check.
     - sign-off slack at SS aged (gating checks), run record route-14 (enable checks of the clock report)
   * - GR-6
     - A gate enable held open, or a test enable cut from ``scan_en``, changes
       nothing at the ports, so neither would be caught by a port test.
     - medium
     - A gate held open clocks its macro at every edge, which the idle-power
       report's SRAM bar fails (release 1.0's layout, whose SRAM clocks all
       ran, fails it at 15.7 mW). The floorplan and scan check fails any gate
       whose test enable is not ``scan_en``.
     - ``make idle-power-report`` (run record idle_power), ``make
       check-floorplan``
   * - GR-7
     - In the idle run the SRAMs' figure is almost all leakage (0.90 of the
       1.0 mW, from a typical-only view), and the idle run never runs a block,
       so it does not show the gates closing after traffic.
     - low
     - The plan gives the leakage floor as an estimate. The gates after
       traffic are seen in the sustained run's SRAM figure. An idle window
       after traffic is not measured.
     - idle-power report's per-SRAM lines
   * - GR-8
     - The grid is analysed with every SRAM at 3 mW and active every cycle. A
       macro clocked at every edge draws about 3.09 mW in its view, so the
       block buffer, accessed in nearly every cycle, is near that figure.
     - low
     - The specification's 3 mW stands. With the gates the seven macros draw
       well under the 21 mW assumed in the sustained run, so the grid has
       margin as a whole.
     - idle-power report's sustained SRAM lines, sign-off ``ir``
   * - GR-9
     - The plan said every gate hangs from the trunk, while an SRAM gate is fed
       inside the ungated tree, and for the row-above and tile buffers the
       nearest leaf is not one of their units' leaves.
     - low
     - The plan says how the SRAM gates are fed and states the arrival target.
     - clock report on route-14
   * - GR-10
     - The gate table called the stream input-register gates optional, and the
       RTL builds them.
     - low
     - The table lists them as built.
     - none needed
   * - GR-11
     - The plan said ``ce_in`` is low from the second reset edge. At power-up a
       macro can be accessed at the first reset edge with unknown controls.
     - low
     - The plan says so. Every word read after START is written after START, so
       such a write never reaches a result.
     - ``test=core_reset`` with the SRAM read check
   * - ER-1
     - The locked testbench expects METAL_REVISION 0 in ID, so every run fails
       at the ID read on a revision's netlist, the demonstration at 0x01
       included.
     - high
     - A revision's sign-off renews the testbench's ID expectation with the
       revision, in a new lock whose only change is the expected
       METAL_REVISION. The demonstration ran no testbench on its netlist.
     - run record metal-eco-01 (what ran on the demonstration)
   * - ER-2
     - The ECO views read +22.4 ps of setup on route-14 where sign-off read
       +28.8 ps, with no method for agreement, and the comparison covered only
       ``func`` setup at SS and hold at FF.
     - high
     - Fixed. The views extract with OpenROAD and the via resistances, read the
       wires before the SDC and time with Liberty copies whose ICG arc has no
       condition. Both modes are compared (setup at SS, hold at FF). Hold at
       SS and setup at FF are not compared, which stays open. The ends that a
       change touches are judged by the views' full recheck, in which any miss
       fails.
     - run record eco-02 (0.001 ps on 20 setup and 20 hold ends in each
       mode), ``make eco-compare`` in ``make signoff``
   * - ER-3
     - A dont_touch spare flop can stop the clock tree builder, equivalence
       may trip on unclocked flops, and nothing shows a spare lost in a later
       stage.
     - high
     - The spare flops' CLK is on the tie-low net, so no clock reaches them
       and the tree builder is unaffected. The layout checks hold every
       cluster and the reach on each layout.
     - run record spares-01 (same clock pin counts as route-14, ``make
       equiv`` passing with spares, spare lists identical through every
       stage), ``make spare-checks-test`` (a moved cell, a removed cell and
       two missing clusters fail)
   * - ER-4
     - A register added in control logic has no clock rule for ungated logic,
       no reset rule and no scan flop.
     - medium
     - The plan gives the leaf rule (never an SRAM gate's output, port
       registers' own leaf) and the reset through the cluster's NOR2 or NAND2,
       and lists a used spare flop as not scan-testable.
     - open, no such change was made
   * - ER-5
     - A gate change repeated in all 18 lanes needs spares near every lane,
       while reach is counted per cell and a cluster has one XOR2 and no
       full adder.
     - medium
     - The plan states both. The cluster mix is kept (an XNOR from the XOR2
       and an inverter, a majority from NAND2 gates).
     - open, no report lists the spares per lane
   * - ER-6
     - Changes beside the SRAMs and clock gates have no rules for hold or
       enable paths, and the clusters hold no delay cells.
     - medium
     - The plan keeps the hold chain and puts new logic ahead of it, changes
       a unit gate's enable only ahead of its enable flop, keeps the
       force-open in reset and the test enable on ``scan_en``, and notes that
       the weighting and pooling enables also clock the row-above and tile
       SRAMs. Hold is mended with BUFx2 or inverter pairs.
     - open, a cluster mends little hold near the SRAM pins
   * - ER-7
     - A change on a port path, and the hand-off views of a revision, are not
       checked again.
     - medium
     - A revision writes the hand-off views again, reads back the models at
       SS, TT and FF, keeps the LEF identical and states the change of each
       port's clock arrival.
     - run record handoff-03 for the base (read-back at SS, TT and FF passing
       on route-14), open for a revision, since none is released
   * - ER-8
     - The incremental route moves wires outside the touched nets.
     - medium
     - The stage reports the count of nets whose wires changed outside the
       touched set, and the metal layers' XOR shows them.
     - run record metal-eco-01
   * - ER-9
     - A revision's checks left out most of the project's own scripts.
     - medium
     - A revision runs the whole ``make signoff``, every step, on its layout.
     - open, no revision exists
   * - ER-10
     - The plan's own cell, placement and V7 to M9 comparisons duplicate
       sign-off's [frozen] check.
     - medium
     - Removed. A revision's [frozen] table keeps ports, placement,
       base_layers, pins, pin_order, outline and clock_tree, with the layers
       V7 to M9. The GDS base-layer XOR stays as the project's own check. The
       rails and straps below M7 are not compared (open), and the stage
       refuses a change that touches a supply net.
     - run record metal-eco-01 (``make metal-eco-frozen``)
   * - ER-11
     - The base that a revision starts from is not fixed by hash.
     - medium
     - The stage reports the sha256 of the base DEF and GDS, which must equal
       the signed-off base's.
     - run record metal-eco-01
   * - ER-12
     - The metal-only change allowed only connections to spares and ties, and
       a status bit inverted at the read multiplexer would read 1 after reset.
     - medium
     - Any existing pin may be reconnected with every input kept driven, and
       no cell is added, removed, moved or resized. A status bit is inverted
       at its set condition, and the revision's patch updates the interface.
       No inversion was made.
     - ``make metal-eco-refuse-test`` (an added, a removed, a moved and a
       resized cell refused)
   * - ER-13
     - The revision field is tested on one bit, and ID cannot tell the
       all-layer releases apart.
     - medium
     - A flow hook stops unless exactly eight tie-low cells each drive one
       pin, and the placement checks fail when a tie loses its name, net or
       dont_touch. The demonstration sets 0x01. The plan states that ID does
       not tell all-layer releases apart (1.1 and 1.2 both read 0x565100nn).
     - run record revision-field (both checks failing on planted faults),
       run record metal-eco-01
   * - ER-14
     - The plan put about three clusters within 20 um of a logic cell, where
       the grid gives about two.
     - medium
     - The text is fixed to about two whole clusters, and the count follows
       from the reach rule rather than a 2% share. The grid's worst point is
       19.5 um by the derivation.
     - ``spare_reach`` of the layout checks (19.52 um in spares-01)
   * - ER-15
     - ASAP7's technology LEF has no antenna rules and no diode cell, and the
       spares serve no function.
     - low
     - Antenna checks have nothing to judge on this kit, which is listed as a
       limit. The plan states the spares as the exception to the rule that
       every cell serves the function, with the reason.
     - none (sign-off's antenna check is not applicable on ASAP7, run record
       spares-01)
   * - FR-1
     - ENABLE cleared by a write that takes effect at the control edge ending a
       block's start cycle (the cycle in which the scheduler's start condition
       is true). The scheduler still sees ENABLE set in that cycle, so the
       block starts after the clear, runs both searches, and both input streams
       go on handshaking until its last search cycle. Dravite-VQE interface,
       section Enable allows no handshake from the second core edge after the
       clear. A control reset that clears ENABLE at that edge does the same.
       The edge is reached at 17, 18 and 24 lanes, whenever a start cycle ends
       on a control edge, which depends on the stream phase.
     - medium
     - Closed in metal revision 1 of both builds, and in rtl/ from commit
       eb66c89, which takes the revision's logic with METAL_REVISION at 0.
       The start condition must see ENABLE as it will be after the next
       control edge, ENABLE AND (D OR NOT G), with D the D input of the ENABLE
       flop and G the enable of the register bank's clock gate, at the start
       condition only, so that RUNNING and the stream readies keep their
       timing. Built from the flop's input logic this misses setup (MR-1), so
       revision 1 registers the clear one control cycle ahead
       (``enable_clearing``) and takes ENABLE AND NOT (clearing OR control
       reset), which is equal in every cycle. The RTL patch is in eco/, and the
       change uses eight spare cells of ``spare_0_10`` and ``spare_2_10`` on
       route-16 and ten of ``spare_1_13``, ``spare_0_7`` and ``spare_4_10`` on
       60p-route-02 (Dravite-VQE plan, section Metal revision 1).
     - ``make function-points`` (FAIL at 17, 18, 21 and 24 lanes on the
       sources of releases 1.2 and 1.3, PASS with 0 violations on the patched
       copy and on rtl/ at commit eb66c89), ``make function-points-netlist``
       (3 violations on route-16's and 60p-route-02's netlists, 0 on each
       revision 1's), run records function-points, mr1-function-01 and
       mr1-60p-function-01
   * - MR-1
     - The design review's ENABLE AND (D OR NOT G), built from the ENABLE flop's
       input logic, starts at the control reset synchronizer and the commit
       and write registers, runs through the reset tree and that logic, and is
       captured by the scheduler at the core edge in mid control cycle. On the
       routed change it had -257.7 ps of setup slack at SS with ageing (into
       ``u_scheduler.read_row[3]``), and the 88.9 um net from a NAND2x1 had
       165.6 ps of transition against 120 ps.
     - high
     - The clear is registered one control cycle ahead in a spare flop on the
       commit flop's leaf, from the commit's next state, and the start
       condition takes ENABLE AND NOT (clearing OR reset) from an inverter.
       The worst path through the start condition's input then has +84.7 ps
       at SS with ageing and 65.2 ps of transition.
     - ECO views (mr1-layout-01 failed, mr1-layout-02 clean), sign-off
       mr1-signoff-01
   * - MR-2
     - A clear whose commit ends at control edge X also holds back a block
       whose start cycle would end at the core edge before X. The base starts
       that block, the revision starts it after ENABLE is set again. Section
       Enable allowed either, but did not say what becomes of such a block.
     - low
     - Dravite-VQE interface, section Enable now says that the block does not
       start and that the frame's records are those of a run without the
       clear.
     - ``make function-points``: every control edge is a clear's effect edge
       in both stream phases, and each write trial sets ENABLE again and must
       end with the calibration run's records, record for record (mr1-function-01)
   * - MR-3
     - A clear and a set of ENABLE in consecutive control cycles.
     - none
     - Commits are at least three control cycles apart (commit, B response,
       then a new AW and W), so the two cannot meet. A set followed by a clear
       leaves the core enabled for one control cycle less than the base.
     - reading of the register bank against Dravite-VQE interface, section
       Access rules; the testbench's ``test=axil``
   * - MR-4
     - A control reset at any point, with or without a block waiting to start,
       and a core reset.
     - none
     - The reset term holds the start condition false from the first cycle of
       the synchronized control reset. The new logic is all in the control
       domain, so a core reset alone does not reach it.
     - control-reset sweeps at 17, 18, 21 and 24 lanes on the patched copy and
       at 18 on the routed netlist (mr1-function-01); ``test=ctrl_reset`` and
       ``test=core_reset`` of the testbench with revision 1 (mr1-signoff-01)
   * - MR-5
     - ENABLE set while idle.
     - none
     - The start enable is 0 until the write's effect edge, as ENABLE is, so
       no start is advanced or delayed against the base.
     - running runs of ``make function-points`` (RUNNING 1 core cycle after
       the effect edge, as in the base), the testbench's ``test=idle``
   * - MR-6
     - Writes that leave ENABLE alone: other registers, CTRL with ENABLE at 1,
       a write without strobe 0, writes answered with SLVERR.
     - none
     - None of them sets ``enable_clearing``, so no start is delayed and the
       rate is the base's.
     - testbench ``test=workload`` (594 cycles per block), ``test=midwrite``,
       ``test=axil``, ``test=errors``; rate runs of ``make function-points``;
       ``make revision-equiv``
   * - MR-7
     - Scan shift and capture through the new gates.
     - low
     - No chain changes and ``scan_en`` still drives every clock gate's test
       enable. The spare flop is not a scan flop, so ``enable_clearing`` and
       the gates in front of it are not scan-testable. The other gates are
       seen in capture through the scheduler's registers. Fault coverage was
       not computed, as for the whole block.
     - ``make scan-shift-sim`` on the revision's netlist and the ECO views in
       the shift mode (mr1-signoff-01)
   * - MR-8
     - Values after reset in the four-state run.
     - low
     - ``enable_clearing`` is unknown until the first control edge in reset,
       while the reset term holds the start condition false. The write
       registers have no reset and are unknown until the first write, and the
       commit's next state, 0 in reset, masks them.
     - ``make xcheck-sim`` on the patched copy and on the revision's netlist
       (mr1-signoff-01)
   * - MR-9
     - Hold at FF on the new paths, at the coincident control and core edge.
     - none
     - The new paths are longer than the base's from ENABLE. The worst hold
       path through the start condition's input has +107.3 ps at FF.
     - ECO views (mr1-layout-02), sign-off mr1-signoff-01
   * - MR-10
     - Whether pin A of ``_092464_`` serves the start condition alone.
     - none
     - The OR4 and the OR5 after it form NOT ``start_block`` from its eight
       terms, so every load behind the pin is a use of ``start_block``, which
       the patch changes too. The AO32 ``_108374_``, which takes NOT ENABLE
       for ``run_next``, keeps its net.
     - ``make revision-equiv`` (equal), and its two negative cases
   * - MR-11
     - The tie-low cell of revision bit 0 loses its load. The placement checks
       fail a revision tie without exactly one load.
     - none
     - Those checks run at the placement of an all-layer build and never on a
       revision, which keeps the base's placement.
     - reading of flow/place_checks.tcl; sign-off's frozen check (placement
       and base layers kept)
   * - MR-12
     - The plan's first text said the new path was captured by
       ``u_scheduler.mode`` like the base's path from ENABLE with 393.7 ps of
       slack, and FR-1 said the RTL is unchanged and the cells lie 4.4 to
       5.6 um from the flop.
     - low
     - The worst end is ``read_row[3]`` through the FIRST_ROW adder; the
       393.7 ps was the end at ``mode[1]``. The revision has an RTL patch in
       eco/, and the change script reports each cell's distance. Text
       corrected.
     - none needed
   * - MR-13
     - The equivalence check found no partner for the spare flop among the
       patched copy's registers and gave no answer within its budget (759 s
       of search).
     - low
     - The checked copy of the netlist gives the spare flop the name of the
       register that it stands for (eco/metal_revision_1_registers.txt). The
       layout keeps the spare's name. A wrong pairing would not pass, since
       nothing in the names is believed.
     - ``make revision-equiv`` (equal in mr1-layout-02)
   * - MR-14
     - The derivative's change with its cells placed as on route-16 (the
       start enable's gates beside the ENABLE flop) crosses the die twice on
       the reset synchronizer's path to the start gate, which lies 60 um from
       the ENABLE flop and 100 um from the synchronizer.
     - high
     - The start enable's two gates take the cluster nearest the start gate
       and NOT ENABLE from the net that the start pin leaves, and a spare
       BUFx2 drives the pending clear OR reset (eco/metal_revision_1_60p.tcl).
       Before: -52.1 ps setup at SS aged; after: +27.6 ps.
     - ``make revision-views VARIANT=60p REVISION=1`` (run record
       mr1-60p-layout-01, layouts -01 and -03)
   * - MR-15
     - Decoded beside the commit flop as on route-16, the clear draws the
       derivative's write strobe, write data and decode outputs about 100 um
       across the die, over the 120 ps transition limit. The ECO views judge
       slew against the Liberty limits and do not show it.
     - high
     - The decode is made among the write registers, in the cluster nearest
       the ENABLE flop, and a spare BUFx2 takes it to the commit flop's
       cluster. Before: 208.5 ps at SS; after: within the limit.
     - sign-off's electrical check (run record mr1-60p-layout-01, layouts -02
       and -03; release run, run record release-1.5)
   * - UR-1
     - The plan said a frame one block wide meets 533 cycles per block at 21
       lanes. It runs at 546, and a frame two blocks wide at 522.
     - medium
     - The plan and Dravite-VQE integration notes, section UHD 60p derivative
       state that the derivative meets 533 from two blocks wide, as the 50p
       block meets 640 from two blocks wide.
     - ``make function-points`` (rate at 21 lanes for frames 1, 2 and 240
       blocks wide, narrowest width 2 against 533), run record
       60p-function-01
   * - UR-2
     - The derivative routes at 55.8% on the 50p outline, against the
       requirements' 52% at RTL freeze, and the layout checks' target was set
       to 56% for it without a word on the departure.
     - high
     - None in the layout. The derivative's limits fix the 50p outline (die
       at most 41,950 um2), and at 52% its cells and macros would need about
       43,130 um2 of core. The plan and the README state the departure, and
       the 52% item stays open for the derivative.
     - layout checks (55.8% against the derivative's 56% +/- 2), README open
       items
   * - UR-3
     - The derivative's sign-off configuration named a clock reference that
       was not yet committed, so its sign-off and hand-off could not run.
     - high
     - ``make clock-reference VARIANT=60p`` wrote it from the first layout,
       and it is committed. The sign-off step fails while the file is of
       another DEF.
     - 60p-signoff-02 and the release run from a clean checkout
   * - UR-4
     - Runs that the section cited had no records, and the power and drop
       figures were promised without a run.
     - medium
     - Run records 60p-route-01 (with the sign-off runs 60p-signoff-01 and
       60p-signoff-02) and 60p-function-01, and the README's table of the
       derivative against the 50p block.
     - those records
   * - UR-5
     - The timing text rested on placement and the ECO stage's views, and left
       out two broadcasts that grow with the lane count: ``pass_load`` and
       ``pass_index`` from one aligner register each to the select tables of
       all 21 lanes, and ``lane_clock_next`` to 21 enable flops. Synthesis
       estimated lane 18 to ``candidate[4]`` at -6.6 ps.
     - medium
     - The section names these paths, and sign-off's setup at SS with ageing
       and hold at FF in both modes are the figures.
     - 60p-signoff-02 (setup +37.4 ps at SS aged on lane 3's row tree, hold
       +3.1 ps at FF on ``axil_wdata[1]``; none of these paths among the worst)
   * - UR-6
     - The power text had the SRAMs and the aligner doing about 20% more work
       a second. Window-bank enables per cycle are 1.93 at 21 lanes against
       1.94 at 18, and block-buffer enables 0.93 against 0.94; only the lanes
       do more (20.2 lane cycles per cycle against 17.5). Idle power is mostly
       the clock of ungated registers and the trunk, not leakage.
     - medium
     - The section is rewritten from the access counts, and idle and
       sustained power are measured.
     - idle-power report on 60p-route-01, sign-off's power figure
   * - UR-7
     - Three more lane gates across a denser array were judged only from the
       tree step's log.
     - medium
     - The clock and transition reports ran on the derivative's layout.
     - clock report (skew 50.5 ps, insertion 273.0 ps, trunk 99.7% overall
       and at least 99.3% per gate), transition report, run record
       60p-route-01
   * - UR-8
     - Both builds' views carry the cell name ``dravite_vqe`` and the same
       abstract, so a 50p timing model paired with the derivative's GDS passes
       every pin and abstract check, and a GDS merge holding both collides.
     - medium
     - Open in part. Dravite-VQE integration notes, section UHD 60p
       derivative state the name, that a chip holds one build or the other,
       and that the views are told apart by the hand-off's SHA256SUMS (with
       the layout's DEF and GDS sums) and by ID. No view is renamed.
     - ``make handoff-compare`` of the derivative's abstract against the 50p
       block's (run record 60p-handoff-01); none for a renamed cell
   * - UR-9
     - The section said the builds share every check. The design
       description, the limits, the clock reference, the layout checks'
       utilization target and the rate limit of the function points differ.
     - low
     - The section lists what differs.
     - none needed
   * - UR-10
     - The section called the rise in hold buffers in line with the added
       registers, which nothing showed. From route-14 to route-16 the count
       rose with no register added.
     - low
     - Replaced by the hold buffers by class.
     - hold classes on 60p-route-01 (register to register 871 against 444 in
       route-16, SRAM inputs 805 against 869, ports 831 against 843)
   * - UR-11
     - The search schedule said the last pass of every value above 17 scores
       offset 288 alone. That holds at 18 and 24 lanes only; at 21 the last
       pass scores offsets 273 to 288, all of vertical offset 16.
     - low
     - Text corrected; the pass is 16 cycles long at every value above 17.
     - the testbench's search-cycle count (480 at 21 lanes) in every run
   * - UR-12
     - The section said the 134,000-cell ceiling leaves about half of it free,
       which reads as a statement on sign-off's size check.
     - low
     - The section gives the synthesized count against the ceiling only.
     - sign-off's size check in 60p-signoff-02 (67,607 cells, buffers and ties
       aside)
   * - UR-13
     - The section said five lane groups of at most five lanes, as at 18. At
       18 lanes there are four groups (5, 4, 5 and 4 lanes), at 21 five (5, 4,
       4, 4 and 4).
     - low
     - Text corrected.
     - none needed
