# DIRECTED RUNS OF THE CONTROL AND RATE POINTS
# tb/vqe_directed_tb.sv reaches inside the design to classify its trials, so it stays
# out of the sign-off bench. Each run writes one log under build/function_points/ and
# prints one verdict line. A run whose summary line is missing counts as FAIL.
FUNCTION_DIR := $(OUT)/function_points
FUNCTION_BENCH := tb/vqe_directed_tb.sv
FUNCTION_LIMIT := 640
# The UHD 60p derivative's limit at its 21 lanes
FUNCTION_LIMIT_21 := 533
function_limit = $(or $(FUNCTION_LIMIT_$(1)),$(FUNCTION_LIMIT))

# Narrowest frame width, in blocks, that meets the rate limit at each lane count
# (Dravite-VQE integration notes, section Throughput).
FUNCTION_NARROWEST_17 := 1
FUNCTION_NARROWEST_18 := 2
FUNCTION_NARROWEST_21 := 2
FUNCTION_NARROWEST_24 := 1

# Design of a directed run. The netlist runs set their own. A metal revision's
# sources place a tie-high cell, which has no model in tb/models, so those runs
# also read the kit's cell models.
FUNCTION_CELLS := $(if $(BASE_OUT),$(CHECKS_CELLS))
FUNCTION_DESIGN = $(FUNCTION_CELLS) $(addprefix -I ,$(RTL_INCLUDE)) $(RTL_FILES)

# $(call directed_run,LOG NAME,LANES,PLUSARGS AND DEFINES)
directed_run = $(call simulate,+define+VQE_LANES=$(2) -I tb $(FUNCTION_DESIGN) tb/models/*.sv $(FUNCTION_BENCH) \
  --top vqe_directed_tb --seed 1 $(3) +period_ns=0.9091) > $(FUNCTION_DIR)/$(1).log 2>&1

# ENABLE CLEARED AT A BLOCK START
# Every control edge over two block periods is made the edge at which ENABLE clears,
# in two stream phases. A block that starts, or a handshake that completes, after the
# clear takes effect is a miss of Dravite-VQE interface, section Enable. With +resume
# among the extra arguments, each trial then sets ENABLE again and must end its frames
# with the records of the calibration run. A reset sweep runs two frames a trial, so
# the second one latches the frame size that the control reset kept.
# $(call enable_edge_run,LANES,write|reset,EXTRA DEFINES AND PLUSARGS,LOG NAME)
define enable_edge_run
	@$(call directed_run,$(4),$(1),+test=enable_edge +clear=$(2) $(3)); \
	log=$(FUNCTION_DIR)/$(4).log; \
	summary=$$(grep -m 1 '^ENABLE EDGE SUMMARY' $$log | sed 's/^ENABLE EDGE SUMMARY //'); \
	resume=$$(grep -m 1 '^ENABLE RESUME SUMMARY' $$log | sed 's/^ENABLE RESUME SUMMARY LANES [0-9]*: //'); \
	if [ -z "$$summary" ]; then echo "FAIL enable-edge LANES=$(1) $(2): no summary ($$log)"; \
	elif [ -n "$(findstring +resume,$(3))" ] && [ -z "$$resume" ]; then \
	  echo "FAIL enable-edge $$summary; resume: no summary ($$log)"; \
	else summary="$$summary$${resume:+; resume: $$resume}"; \
	  if grep -q '^RUN PASS' $$log; then echo "PASS enable-edge $$summary"; \
	  else echo "FAIL enable-edge $$summary ($$log)"; \
	    awk '(/^ENABLE EDGE VIOLATION/ && edge++ < 2) || (/^ENABLE RESUME MISMATCH/ && resume++ < 2) {print "  " $$0}' $$log; \
	  fi; fi
endef

# STATUS.RUNNING AFTER START AND ENABLE
define running_run
	@$(call directed_run,$(3),$(1),+test=running $(2)); \
	log=$(FUNCTION_DIR)/$(3).log; \
	if grep -q '^RUN PASS' $$log && [ "$$(grep -c '^RUNNING .*new value from' $$log)" -eq 3 ]; \
	then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict running LANES=$(1): $$(awk '/^RUNNING .*: changes/ {sub(/^RUNNING /, ""); sub(/: changes /, " "); \
	  split($$0, word, " core"); k = split(word[1], part, " "); cycles[++n] = part[k]; \
	  sub(/ [0-9-]+$$/, "", word[1]); label[n] = word[1]} /^RUNNING .*new value from/ {first[++m] = $$NF} \
	  END {for (i = 1; i <= n; i++) printf "%s%s %s core cycle%s, read from +%s control edges", (i > 1 ? "; " : ""), \
	  label[i], cycles[i], (cycles[i] == 1 ? "" : "s"), first[i]}' $$log)$$([ $$verdict = FAIL ] && echo " ($$log)")"
endef

# SUSTAINED RATE BY FRAME WIDTH
# $(call rate_run,LANES,WIDTH,MORE PLUSARGS): prints the figure as an INFO line.
define rate_run
	@$(call directed_run,rate_lanes$(1)_width$(2),$(1),+test=rate +width=$(2) +limit=$(call function_limit,$(1)) $(3)); \
	figure=$$(grep -m 1 '^FIGURE cycles_per_block' $(FUNCTION_DIR)/rate_lanes$(1)_width$(2).log | cut -d ' ' -f 3); \
	if [ -z "$$figure" ] || ! grep -q '^RUN PASS' $(FUNCTION_DIR)/rate_lanes$(1)_width$(2).log; then \
	  echo "FAIL rate LANES=$(1) width $(2): no figure ($(FUNCTION_DIR)/rate_lanes$(1)_width$(2).log)"; \
	else echo "INFO rate LANES=$(1) width $(2): $$figure cycles per block ($$(grep -m 1 '^RATE width' \
	  $(FUNCTION_DIR)/rate_lanes$(1)_width$(2).log | sed -E 's/^RATE width [0-9]+ height ([0-9]+) frames ([0-9]+): ([0-9]+) blocks.*/height \1, frames \2, \3 blocks/'))"; fi
endef

# The narrowest width must meet the limit and the width below it, where there is
# one, must miss it.
define rate_verdict
	@narrow=$(FUNCTION_NARROWEST_$(1)); \
	at=$$(grep -m 1 '^FIGURE cycles_per_block' $(FUNCTION_DIR)/rate_lanes$(1)_width$$narrow.log 2>/dev/null | cut -d ' ' -f 3); \
	below=$$( [ $$narrow -gt 1 ] && grep -m 1 '^FIGURE cycles_per_block' \
	  $(FUNCTION_DIR)/rate_lanes$(1)_width$$((narrow - 1)).log 2>/dev/null | cut -d ' ' -f 3); \
	if [ -n "$$at" ] && [ $$at -le $(call function_limit,$(1)) ] && { [ $$narrow -eq 1 ] || { [ -n "$$below" ] && [ $$below -gt $(call function_limit,$(1)) ]; }; }; \
	then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict rate LANES=$(1): narrowest width $$narrow at $${at:-none} cycles per block$$( [ $$narrow -gt 1 ] && \
	  echo ", width $$((narrow - 1)) at $${below:-none}"), limit $(call function_limit,$(1))"
endef

# The verdict lines of a target's log, and its exit: non-zero on any FAIL line.
define function_close
	@echo "$(1) took $$(( $$(date +%s) - $$(cat $(FUNCTION_DIR)/$(1).start) )) s"
	@! grep -q '^FAIL' $(FUNCTION_DIR)/$(1).lines
endef

.PHONY: function-points function-points-test
function-points: $(FUNCTION_CELLS)
	rm -f $(FUNCTION_DIR)/*.log && mkdir -p $(FUNCTION_DIR) && date +%s > $(FUNCTION_DIR)/function-points.start
	@{ \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) function-points-runs; \
	} | tee $(FUNCTION_DIR)/function-points.lines
	$(call function_close,function-points)

.PHONY: function-points-runs
function-points-runs:
	$(call enable_edge_run,17,write,+resume,enable_edge_lanes17)
	$(call enable_edge_run,18,write,+resume,enable_edge_lanes18)
	$(call enable_edge_run,24,write,+resume,enable_edge_lanes24)
	$(call enable_edge_run,21,write,+resume,enable_edge_lanes21)
	$(call enable_edge_run,17,reset,+resume,enable_reset_lanes17)
	$(call enable_edge_run,18,reset,+resume,enable_reset_lanes18)
	$(call enable_edge_run,24,reset,+resume,enable_reset_lanes24)
	$(call enable_edge_run,21,reset,+resume,enable_reset_lanes21)
	$(call running_run,17,,running_lanes17)
	$(call running_run,18,,running_lanes18)
	$(call running_run,24,,running_lanes24)
	$(call running_run,21,,running_lanes21)
	$(call rate_run,18,1,)
	$(call rate_run,18,2,)
	$(call rate_run,18,240,+height=1 +frames=1)
	$(call rate_run,17,1,)
	$(call rate_run,24,1,)
	$(call rate_run,21,1,)
	$(call rate_run,21,2,)
	$(call rate_run,21,240,+height=1 +frames=1)
	$(call rate_verdict,18)
	$(call rate_verdict,17)
	$(call rate_verdict,24)
	$(call rate_verdict,21)

# PLANTED TIMINGS
# The start gated by a pending clear of ENABLE (the proposed repair) must pass the
# enable-edge run, and STATUS.RUNNING one core cycle late must fail the running run.
# With that repair in place, a block record lost or changed after ENABLE is set
# again must fail the resume check alone.
function-points-test:
	mkdir -p $(FUNCTION_DIR) && date +%s > $(FUNCTION_DIR)/function-points-test.start
	@{ \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) function-points-plants; \
	} | tee $(FUNCTION_DIR)/function-points-test.plants
	@awk '/^(PASS|FAIL) enable-edge .*; resume: / {caught = $$1 == "FAIL" && / 0 violations,/ && !/ 0 mismatches/; \
	  print (caught ? "PASS" : "FAIL") " planted resume record: " $$0; next} \
	  /^(PASS|FAIL) enable-edge/ {print ($$1 == "PASS" ? "PASS" : "FAIL") " planted start gate: " $$0; next} \
	  /^(PASS|FAIL) running/ {print ($$1 == "FAIL" ? "PASS" : "FAIL") " planted late RUNNING: " $$0}' \
	  $(FUNCTION_DIR)/function-points-test.plants > $(FUNCTION_DIR)/function-points-test.lines
	@cat $(FUNCTION_DIR)/function-points-test.lines
	@test $$(grep -c '^PASS' $(FUNCTION_DIR)/function-points-test.lines) -eq 5
	$(call function_close,function-points-test)

.PHONY: function-points-plants
function-points-plants:
	$(call enable_edge_run,18,write,+define+VQE_PLANT_START_GATE,plant_start_gate_write)
	$(call enable_edge_run,18,reset,+define+VQE_PLANT_START_GATE,plant_start_gate_reset)
	$(call running_run,18,+define+VQE_PLANT_RUNNING_LATE,plant_running_late)
	$(call enable_edge_run,18,write,+resume +define+VQE_PLANT_START_GATE +define+VQE_PLANT_RESUME_LOSS,plant_resume_loss)
	$(call enable_edge_run,18,write,+resume +define+VQE_PLANT_START_GATE +define+VQE_PLANT_RESUME_CORRUPT,plant_resume_corrupt)

# ENABLE SWEEPS ON A NETLIST
# Both enable sweeps on a routed netlist at the lane count of its build, with the
# testbench in netlist mode and the cell models of the netlist checks, which have no
# gate or wire delays. The netlist is copied first, so a flow run that writes a new
# one meanwhile cannot change it under the runs.
FUNCTION_NETLIST ?= $(FINAL_VIEWS)/$(TOP).v
FUNCTION_NETLIST_DIR := $(OUT)/function_points_netlist
FUNCTION_NETLIST_LANES := $(or $(LANES),18)
FUNCTION_NETLIST_ARGS := +define+VQE_DIRECTED_NETLIST +lanes=$(FUNCTION_NETLIST_LANES)

function-points-netlist function-points-netlist-runs: FUNCTION_DIR := $(FUNCTION_NETLIST_DIR)
function-points-netlist-runs: FUNCTION_DESIGN := $(CHECKS_CELLS) $(FUNCTION_NETLIST_DIR)/netlist.v

.PHONY: function-points-netlist function-points-netlist-runs
function-points-netlist: $(CHECKS_CELLS)
	@test -f $(FUNCTION_NETLIST) || { echo "FAIL no netlist at $(FUNCTION_NETLIST)"; exit 1; }
	rm -rf $(FUNCTION_DIR) && mkdir -p $(FUNCTION_DIR) && date +%s > $(FUNCTION_DIR)/function-points-netlist.start
	cp $(FUNCTION_NETLIST) $(FUNCTION_DIR)/netlist.v
	@{ \
	echo "INFO netlist $(FUNCTION_NETLIST) sha256 $$(sha256sum $(FUNCTION_DIR)/netlist.v | cut -d ' ' -f 1)"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) function-points-netlist-runs; \
	} | tee $(FUNCTION_DIR)/function-points-netlist.lines
	$(call function_close,function-points-netlist)

function-points-netlist-runs:
	$(call enable_edge_run,$(FUNCTION_NETLIST_LANES),write,$(FUNCTION_NETLIST_ARGS),enable_edge_lanes$(FUNCTION_NETLIST_LANES))
	$(call enable_edge_run,$(FUNCTION_NETLIST_LANES),reset,$(FUNCTION_NETLIST_ARGS),enable_reset_lanes$(FUNCTION_NETLIST_LANES))
