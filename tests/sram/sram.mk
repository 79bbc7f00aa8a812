# SRAM READ CHECK AND TESTBENCH AT EACH LANE COUNT
# The SRAM read checker reaches inside the design, so it runs here and stays out
# of the sign-off bench.
SRAM_DIR := $(OUT)/sram
SRAM_CHECK := tb/vqe_sram_read_check.sv
SRAM_CHECK_NAMES := window bank S0|window bank S1|window bank E0|window bank E1|block buffer|row-above buffer|tile buffer

# $(call bench_runs,FOLDER,LABEL,SIMULATOR OPTIONS,RTL FOLDER,EXTRA FILES,PLUSARGS)
# Runs the testbench once for each line of PLUSARGS (the design description's list
# when empty), one log each. A run passes on exit 0 with BENCH PASS and no BENCH
# FAIL, and, with the checker among the files, with all seven summaries and no late,
# stray or unchecked take.
define bench_runs
	rm -rf $(1) && mkdir -p $(1)
	@failed=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); log=$(1)/run$$run.log; \
	  $(call simulate,$(3) -I $(4) $$($(BENCH) inc | sed 's/^/-I /') $(addprefix $(4)/,$(notdir $(RTL_FILES))) \
	    tb/models/*.sv $$($(BENCH) files) $(5) --top $$($(BENCH) top) --seed 1 $$plusargs +period_ns=0.9091) \
	    > $$log 2>&1; status=$$?; \
	  verdict=pass; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then verdict=FAIL; fi; \
	  if [ -n "$(filter $(SRAM_CHECK),$(5))" ]; then \
	    if [ "$$(grep -cE '^SRAM READ CHECK ($(SRAM_CHECK_NAMES)) ' $$log)" -ne 7 ] || \
	       grep -qE 'SRAM READ (LATE|STRAY|UNCHECKED)' $$log; then verdict=FAIL; fi; \
	  fi; \
	  if [ $$verdict = pass ]; then echo "$(2) $$plusargs: pass"; \
	  else echo "$(2) $$plusargs: FAIL ($$log)"; failed=1; fi; \
	done < <($(if $(6),printf '%s\n' $(6),$(BENCH) plusargs)); \
	grep -h '^FIGURE \(cycles_per_block\|record_latency_cycles\)' $(1)/run1.log | sed 's/^/$(2) workload: /'; \
	exit $$failed
endef

# LOCKED TESTBENCH AT 17, 18 AND 21 LANES
# sim-lanes24 in the Makefile covers 24. The default build has 18 lanes, the 60p
# derivative 21.
.PHONY: sim-lanes17 sim-lanes18 sim-lanes21
sim-lanes17:
	$(call bench_runs,$(SRAM_DIR)/lanes17,LANES=17,+define+VQE_LANES=17,rtl,,)

sim-lanes18:
	$(call bench_runs,$(SRAM_DIR)/lanes18,LANES=18,+define+VQE_LANES=18,rtl,,)

sim-lanes21:
	$(call bench_runs,$(SRAM_DIR)/lanes21,LANES=21,+define+VQE_LANES=21,rtl,,)

# READ CHECK ON THE DESIGN
# The eleven runs at the built lane count with the checker compiled in. Each checker
# must also have taken read data somewhere in the eleven runs, so that a checker whose
# take condition never fires cannot pass.
SRAM_CHECK_DIR := $(SRAM_DIR)/read_check

.PHONY: sram-read-check
sram-read-check: $(RTL_CELL_MODELS)
	$(call bench_runs,$(SRAM_CHECK_DIR),read check,$(addprefix +define+,$(RTL_DEFINES) $(BENCH_DEFINES)),$(RTL_DIR),\
	  $(RTL_CELL_MODELS) $(SRAM_CHECK),)
	@grep -h '^SRAM READ CHECK' $(SRAM_CHECK_DIR)/run*.log | \
	  sed -E 's/^SRAM READ CHECK (.*) \(.*\): [0-9]+ reads, ([0-9]+) takes.*/\2 \1/' | \
	  awk '{takes = $$1; $$1 = ""; total[substr($$0, 2)] += takes} \
	    END {for (name in total) {print "sram read check " name ": " total[name] " takes in all runs"; \
	    if (total[name] == 0) missing = 1}; if (length(total) != 7) missing = 1; exit missing}' | sort

# PLANTED FAULTS
# Each case copies the RTL under build/, applies its patch from tests/sram/ there,
# and runs the workload, or the run it names. The case passes only if the checker
# then fails with the expected line.
#   block-late            the block buffer's read register is clocked one cycle late
#   block-after-write     that register is also clocked after a write to the macro
#   row-above-late        the weighting unit takes the upper vector two cycles after the read
#   row-above-untaken     the weighting unit never takes it, so its checker sees no take
#   row-above-every-edge  the upper vector's y is loaded at every edge (sign-off's
#                         control mutant 95, which the testbench no longer catches)
SRAM_TEST_DIR := $(SRAM_DIR)/read_check_test
SRAM_TEST_CASES := block-late block-after-write row-above-late row-above-untaken row-above-every-edge
sram_case_block-late_expect := SRAM READ LATE block buffer
sram_case_block-after-write_expect := SRAM READ LATE block buffer .* was a write
sram_case_row-above-late_expect := SRAM READ LATE row-above buffer
sram_case_row-above-untaken_expect := SRAM READ UNCHECKED row-above buffer
sram_case_row-above-every-edge_expect := SRAM READ STRAY row-above buffer
sram_case_row-above-every-edge_test := +test=small

.PHONY: sram-read-check-test
sram-read-check-test:
	rm -rf $(SRAM_TEST_DIR) && mkdir -p $(SRAM_TEST_DIR)
	@failed=0; \
	for name in $(SRAM_TEST_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-read-check-case-$$name \
	    > $(SRAM_TEST_DIR)/$$name.log 2>&1 || failed=1; \
	  tail -n 1 $(SRAM_TEST_DIR)/$$name.log; \
	done; \
	exit $$failed

sram-read-check-case-%:
	rm -rf $(SRAM_TEST_DIR)/$* && mkdir -p $(SRAM_TEST_DIR)/$*/rtl
	cp rtl/*.sv rtl/*.svh $(SRAM_TEST_DIR)/$*/rtl/
	patch -s -d $(SRAM_TEST_DIR)/$* -p1 < tests/sram/$*.patch
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-read-check-run \
	  SRAM_RUN_DIR=$(SRAM_TEST_DIR)/$*/sim SRAM_RUN_RTL=$(SRAM_TEST_DIR)/$*/rtl \
	  SRAM_RUN_TEST=$(or $(sram_case_$*_test),+test=workload); then \
	  echo "$*: the checked runs passed with the planted take"; exit 1; fi; \
	grep -E '^BENCH|^SRAM READ CHECK' $(SRAM_TEST_DIR)/$*/sim/run1.log; \
	grep -m 3 -E 'SRAM READ (LATE|STRAY|UNCHECKED)' $(SRAM_TEST_DIR)/$*/sim/run1.log; \
	line=$$(grep -m 1 -E '$(sram_case_$*_expect)' $(SRAM_TEST_DIR)/$*/sim/run1.log) || \
	  { echo "$*: FAIL, the run failed without the expected line"; exit 1; }; \
	echo "$*: caught, $$line"

.PHONY: sram-read-check-run
sram-read-check-run:
	$(call bench_runs,$(SRAM_RUN_DIR),planted,,$(SRAM_RUN_RTL),$(SRAM_CHECK),$(SRAM_RUN_TEST))
