# UHD FRAME
# An all-extreme UHD frame and then one with planted motion, back to back
# at the built lane count. The bench checks the records by their own rules, without
# the reference model. UHD_OPTIONS adds simulator options or plusargs to the run.
UHD_DIR := $(OUT)/uhd_frame
UHD_OPTIONS ?=
UHD_SOURCES = $(addprefix +define+,$(RTL_DEFINES)) $(addprefix -I ,$(RTL_INCLUDE)) -I tb $(RTL_CELL_MODELS) $(RTL_FILES) \
  tb/models/*.sv tb/vqe_uhd_tb.sv --top vqe_uhd_tb --seed 1

# $(call uhd_run,LOG,OPTIONS)
uhd_run = $(call simulate,$(2) $(UHD_SOURCES) +period_ns=0.9091) > $(1) 2>&1

.PHONY: uhd-frame
uhd-frame: $(RTL_CELL_MODELS)
	rm -rf $(UHD_DIR)/frame && mkdir -p $(UHD_DIR)/frame
	@log=$(UHD_DIR)/frame/run.log; start=$$(date +%s); \
	$(call uhd_run,$$log,+frames=extreme$(comma)motion $(UHD_OPTIONS)); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(PASS|FAIL|CHECK FAILED|FIGURE|BENCH)' $$log | head -n 150; \
	echo "wall time $$seconds s ($$log)"; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -qE '^(FAIL|BENCH FAIL)' $$log; then \
	  echo "uhd-frame: FAIL"; exit 1; fi; \
	echo "uhd-frame: PASS"

# PLANTED RECORD FAULTS
# The define lets +plant change one record as the checker receives it, on three block
# rows of the motion frame. The clean run must pass, and each planted case must fail
# with its own message.
#   column     the column of block (5, 2) is one too high
#   coherence  bit 0 of the coherence index of block (5, 2) is inverted
#   error      bit 0 of the block error of block (5, 2) is inverted
#   tile       the sum of tile (1, 0) is one too high
#   tlast      rec_tlast is set on the tile record of tile (0, 0)
UHD_TEST_DIR := $(UHD_DIR)/test
UHD_TEST_CASES := column coherence error tile tlast
uhd_expect_column := order: motion frame block record 485: column 6 row 2, expected column 5 row 2
uhd_expect_coherence := coherence: motion frame block (5, 2): coherence index
uhd_expect_error := frame score: motion frame: FRAME_SCORE reads
uhd_expect_tile := tile records: motion frame tile (1, 0): sum
uhd_expect_tlast := tlast: motion frame tile (0, 0): rec_tlast 1, expected 0
uhd_test_options = +define+VQE_UHD_PLANTED_FAULT +frames=motion +rows=3 +plant=$(1)

define uhd_test_case
log=$(UHD_TEST_DIR)/$(1).log; \
$(call uhd_run,$$log,$(call uhd_test_options,$(1))); \
line=$$(awk -v text='$(uhd_expect_$(1))' 'index($$0, "CHECK FAILED") == 1 && index($$0, text) {print; exit}' $$log); \
if grep -q '^BENCH PASS' $$log; then echo "$(1): FAIL, the checker passed the planted record"; failed=1; \
elif [ -n "$$line" ]; then echo "$(1): caught, $$line"; \
else echo "$(1): FAIL, no line with '$(uhd_expect_$(1))' ($$log)"; failed=1; fi;
endef

.PHONY: uhd-frame-test
uhd-frame-test:
	rm -rf $(UHD_TEST_DIR) && mkdir -p $(UHD_TEST_DIR)
	@failed=0; start=$$(date +%s); \
	log=$(UHD_TEST_DIR)/none.log; \
	$(call uhd_run,$$log,$(call uhd_test_options,none)); status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q 'planted fault none applied to 0 records' $$log; \
	then echo "none: pass, no record changed"; else echo "none: FAIL, the clean run failed ($$log)"; failed=1; fi; \
	$(foreach name,$(UHD_TEST_CASES),$(call uhd_test_case,$(name))) \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "uhd-frame-test: FAIL"; exit 1; fi; \
	echo "uhd-frame-test: PASS"
