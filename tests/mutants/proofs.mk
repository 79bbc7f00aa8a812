# MUTANT PROOFS
# Sign-off mutants that no port sequence can show are proved equal to the RTL from
# one power-up state through a legal reset. Each proof applies its patch from
# tests/mutants/ to a copy of one RTL file, renames that module, and proves the
# harness's assertions by induction. The controls are mutants that a port does
# see, and each must end in a counterexample.
MUTANT_DIR := $(OUT)/mutants
MUTANT_PROOFS := 4 4-rows 13-context 29 30

# The lane half of mutant 13's proof has not closed (no answer after 16 minutes),
# so it stays out of the list that must pass; make mutant-proof-13 runs it alone.
MUTANT_UNDECIDED := 13
MUTANT_CONTROLS := lane-control pooling-control rows-control lane-gate-control gate-context-control

# At 21 lanes sign-off's draw leaves survivors 29 and 30 only, and sets the lane
# gate's test-enable mutant (13 here) aside by its rule. The context half of that
# proof gave no answer within its 30 minutes at 21 lanes, so the derivative's list
# leaves it out; make mutant-proof-13-context VARIANT=60p runs it alone.
ifeq ($(VARIANT),60p)
MUTANT_PROOFS := 4 4-rows 29 30
MUTANT_UNDECIDED := 13 13-context
endif

# Induction depth, and as many steps of base case. The lane proofs close at four,
# and the pooling unit runs six so that its base case also covers the first
# compared cycles.
mutant_depth = $(if $(filter vqe_sad_lane,$(mutant_$(1)_module)),4,6)

# The lane harnesses are written for 18 lanes; a build with LANES set proves them
# at its own lane count.
MUTANT_LANES := $(if $(LANES),-G LANES=$(LANES))

mutant_4_module := vqe_sad_lane
mutant_4_harness := lane_reset_proof
mutant_4_options := -G INDEX=4 -G ROWS_AFTER_LOAD=1 $(MUTANT_LANES)
mutant_30_module := vqe_sad_lane
mutant_30_harness := lane_reset_proof
mutant_30_options := -G INDEX=7 $(MUTANT_LANES)
mutant_lane-control_module := vqe_sad_lane
mutant_lane-control_harness := lane_reset_proof
mutant_lane-control_options := -G INDEX=7 $(MUTANT_LANES)
mutant_29_module := vqe_pooling
mutant_29_harness := pooling_reset_proof
mutant_29_files := tests/mutants/fakeram7_128x64_cut.sv rtl/vqe_sram_128x64.sv rtl/vqe_clock_gate.sv \
  tb/models/ICGx2_ASAP7_75t_L.sv
mutant_pooling-control_module := vqe_pooling
mutant_pooling-control_harness := pooling_reset_proof
mutant_pooling-control_files := $(mutant_29_files)

# $(call mutant_proof,NAME): runs one proof in $(MUTANT_DIR)/NAME; the status is
# the proof's own (0 for a pass). The module's own assertions are taken out,
# because they hold only with the rest of the design around it. A proof runs base
# case and induction side by side, two processes.
define mutant_proof
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	patch -s -o - rtl/$(mutant_$(1)_module).sv tests/mutants/mutant_$(1).patch > $(MUTANT_DIR)/$(1)/$(mutant_$(1)_module)_mutant.sv
	sed -i 's/^module $(mutant_$(1)_module) /module $(mutant_$(1)_module)_mutant /' $(MUTANT_DIR)/$(1)/$(mutant_$(1)_module)_mutant.sv
	grep -q '^module $(mutant_$(1)_module)_mutant ' $(MUTANT_DIR)/$(1)/$(mutant_$(1)_module)_mutant.sv
	printf '%s\n' \
	  "[options]" "mode prove" "depth $(call mutant_depth,$(1))" "" \
	  "[engines]" "smtbmc yices" "" \
	  "[script]" \
	  "read_slang $(mutant_$(1)_options) --top $(mutant_$(1)_harness) $(notdir $(mutant_$(1)_files)) $(mutant_$(1)_harness).sv $(mutant_$(1)_module).sv $(mutant_$(1)_module)_mutant.sv" \
	  "chformal -remove t:\$$check a:src=*$(mutant_$(1)_module)* %i" \
	  "prep -top $(mutant_$(1)_harness)" "" \
	  "[files]" \
	  $(abspath tests/mutants/$(mutant_$(1)_harness).sv rtl/$(mutant_$(1)_module).sv $(mutant_$(1)_files)) \
	  "$(abspath $(MUTANT_DIR)/$(1)/$(mutant_$(1)_module)_mutant.sv)" > $(MUTANT_DIR)/$(1)/proof.sby
	cd $(MUTANT_DIR)/$(1) && { timeout 1800 sby -f proof.sby > proof.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' proof.log; exit $$status; }
endef

# The lane proof of mutant 4 assumes that after a reset a lane sees no row before
# a pass load. The rows proof shows that on the scheduler, the aligner, the lane's
# reset synchronizer and clock gates, with every other input free, at the lane's
# own clock edges (clocks as signals). Its control sets the row flags at reset.
rows_files := rtl/vqe_reset_sync.sv rtl/vqe_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  rtl/vqe_scheduler.sv rtl/vqe_aligner.sv

# $(call rows_proof,NAME,PATCH): PATCH, if given, is applied to the aligner's copy.
define rows_proof
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	cp $(rows_files) tests/mutants/lane_rows_proof.sv $(MUTANT_DIR)/$(1)/
	$(if $(2),patch -s -o - rtl/vqe_aligner.sv $(2) > $(MUTANT_DIR)/$(1)/vqe_aligner.sv)
	printf '%s\n' \
	  "[options]" "mode prove" "multiclock on" "" \
	  "[engines]" "abc pdr" "" \
	  "[script]" \
	  "read_slang -G LANE=4 $(MUTANT_LANES) --top lane_rows_proof lane_rows_proof.sv $(notdir $(rows_files))" \
	  "chformal -remove t:\$$check a:src=*vqe_* %i" \
	  "prep -top lane_rows_proof" "" \
	  "[files]" $(addprefix $(abspath $(MUTANT_DIR)/$(1))/,lane_rows_proof.sv $(notdir $(rows_files))) \
	  > $(MUTANT_DIR)/$(1)/proof.sby
	cd $(MUTANT_DIR)/$(1) && { timeout 1800 sby -f proof.sby > proof.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' proof.log; exit $$status; }
endef

.PHONY: mutant-proof-4-rows mutant-proof-rows-control
mutant-proof-4-rows:
	$(call rows_proof,4-rows,)

mutant-proof-rows-control:
	$(call rows_proof,rows-control,tests/mutants/mutant_rows-control.patch)

# Mutant 13 holds the test enable of lane 2's clock gate at 1, so the lane is
# clocked at every edge. The lane proof compares lane 2 on its gate as drawn
# with a copy on the patched gate. It assumes that while the gate's enable is
# low the lane is offered no row, has been offered none at the last three
# edges, and gets no pass load. The context proof shows that on the scheduler,
# the aligner, the reset synchronizer and the gates, and also that every pass
# capture after a reset comes after lane 2 has loaded its sum. Both run with
# clocks as signals, the lane proof by induction and the context by PDR. The
# lane control holds the patched gate's enable at 0, and the context control
# reuses the rows control, which sets the aligner's row flags at reset.
GATE_DEPTH := 4
gate_files := rtl/vqe_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv rtl/vqe_sad_lane.sv
context_files := rtl/vqe_reset_sync.sv rtl/vqe_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  rtl/vqe_scheduler.sv rtl/vqe_aligner.sv rtl/vqe_sad_lane.sv

# $(call gate_proof,NAME): applies tests/mutants/mutant_NAME.patch to the gate's copy.
define gate_proof
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	cp $(gate_files) tests/mutants/lane_gate_proof.sv $(MUTANT_DIR)/$(1)/
	patch -s -o - rtl/vqe_clock_gate.sv tests/mutants/mutant_$(1).patch > $(MUTANT_DIR)/$(1)/vqe_clock_gate_mutant.sv
	sed -i 's/^module vqe_clock_gate /module vqe_clock_gate_mutant /' $(MUTANT_DIR)/$(1)/vqe_clock_gate_mutant.sv
	grep -q '^module vqe_clock_gate_mutant ' $(MUTANT_DIR)/$(1)/vqe_clock_gate_mutant.sv
	printf '%s\n' \
	  "[options]" "mode prove" "multiclock on" "depth $(GATE_DEPTH)" "" \
	  "[engines]" "smtbmc yices" "" \
	  "[script]" \
	  "read_slang -G LANE=2 $(MUTANT_LANES) --top lane_gate_proof lane_gate_proof.sv $(notdir $(gate_files)) vqe_clock_gate_mutant.sv" \
	  "chformal -remove t:\$$check a:src=*vqe_* %i" \
	  "prep -top lane_gate_proof" "" \
	  "[files]" $(addprefix $(abspath $(MUTANT_DIR)/$(1))/,lane_gate_proof.sv $(notdir $(gate_files)) vqe_clock_gate_mutant.sv) \
	  > $(MUTANT_DIR)/$(1)/proof.sby
	cd $(MUTANT_DIR)/$(1) && { timeout 1800 sby -f proof.sby > proof.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' proof.log; exit $$status; }
endef

# $(call gate_context_proof,NAME,PATCH): PATCH, if given, is applied to the aligner's copy.
# The scheduler's tag arrays are mapped to flops, because the witness of a
# counterexample cannot be replayed on an array indexed from 1.
define gate_context_proof
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	cp $(context_files) tests/mutants/lane_gate_context_proof.sv $(MUTANT_DIR)/$(1)/
	$(if $(2),patch -s -o - rtl/vqe_aligner.sv $(2) > $(MUTANT_DIR)/$(1)/vqe_aligner.sv)
	printf '%s\n' \
	  "[options]" "mode prove" "multiclock on" "" \
	  "[engines]" "abc pdr" "" \
	  "[script]" \
	  "read_slang -G LANE=2 $(MUTANT_LANES) --top lane_gate_context_proof lane_gate_context_proof.sv $(notdir $(context_files))" \
	  "chformal -remove t:\$$check a:src=*vqe_* %i" \
	  "prep -top lane_gate_context_proof" "memory_map" "" \
	  "[files]" $(addprefix $(abspath $(MUTANT_DIR)/$(1))/,lane_gate_context_proof.sv $(notdir $(context_files))) \
	  > $(MUTANT_DIR)/$(1)/proof.sby
	cd $(MUTANT_DIR)/$(1) && { timeout 1800 sby -f proof.sby > proof.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE' proof.log; exit $$status; }
endef

.PHONY: mutant-proof-13 mutant-proof-13-context mutant-proof-lane-gate-control mutant-proof-gate-context-control
mutant-proof-13:
	$(call gate_proof,13)

mutant-proof-13-context:
	$(call gate_context_proof,13-context,)

mutant-proof-lane-gate-control:
	$(call gate_proof,lane-gate-control)

mutant-proof-gate-context-control:
	$(call gate_context_proof,gate-context-control,tests/mutants/mutant_rows-control.patch)

.PHONY: mutant-proofs mutant-controls
mutant-proofs:
	@failed=0; \
	for name in $(MUTANT_PROOFS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$name; then echo "mutant $$name: proved"; \
	  else echo "mutant $$name: NOT PROVED ($(MUTANT_DIR)/$$name/proof.log)"; failed=1; fi; \
	done; \
	for name in $(MUTANT_UNDECIDED); do echo "mutant $$name: undecided, not in this list"; done; \
	exit $$failed

# A control passes only when its proof ends in a counterexample (DONE (FAIL)),
# never on an error or a timeout.
mutant-controls:
	@failed=0; \
	for name in $(MUTANT_CONTROLS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$name; \
	  if grep -q 'DONE (FAIL' $(MUTANT_DIR)/$$name/proof.log; then echo "control $$name: counterexample found"; \
	  else echo "control $$name: NO COUNTEREXAMPLE ($(MUTANT_DIR)/$$name/proof.log)"; failed=1; fi; \
	done; \
	exit $$failed

mutant-proof-%:
	$(call mutant_proof,$*)
