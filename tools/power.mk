# HAND-OFF CHECKS
# Transition, idle power and layout reports for the chip team. Each target takes the
# layout, netlist and SPEF as variables, so the same commands run on the placed
# design now and on the routed one later, for example
#   make transition-report HANDOFF_DB=build/flow/final/dravite_vqe.def \
#     HANDOFF_NETLIST=build/flow/final/dravite_vqe.v HANDOFF_SPEF=build/flow/final/dravite_vqe.spef
# Without HANDOFF_SPEF the wires are estimated from the placement, and every report
# says so. HANDOFF_DB is a DEF, because laypnr's databases do not load in openroad.
HANDOFF_DB ?= $(BUILD)/place/dravite_vqe.def
HANDOFF_NETLIST ?= $(BUILD)/place/dravite_vqe.v
HANDOFF_SPEF ?=
HANDOFF_SDC ?= constraints/func.sdc
HANDOFF_DIR := $(OUT)/reports
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_MACROS := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64
HANDOFF_OPENROAD := openroad -no_init -threads 4 -exit

handoff_env = PLATFORM_DIR=$(HANDOFF_PLATFORM) DESIGN_TOP=dravite_vqe MACRO_MASTERS="$(HANDOFF_MACROS)" \
  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC)

# $(call handoff_inputs,FOLDER,FILES): fails on a missing input and records the
# sha256 of every input beside the report.
define handoff_inputs
	rm -rf $(1) && mkdir -p $(1)
	@for file in $(2); do test -f $$file || { echo "FAIL read: no file $$file"; exit 1; }; done
	sha256sum $(2) > $(1)/inputs.sha256
	git rev-parse --short HEAD > $(1)/commit.txt
	git status --porcelain --untracked-files=no >> $(1)/commit.txt
endef

# $(call handoff_report,FOLDER,NAME): keeps the report lines of the tool's log and
# passes only on exit 0 and a last line "NAME: PASS".
define handoff_report
	grep -E '^(PASS|FAIL|INFO) |^  |^$(2): ' $(1)/openroad.log | tee $(1)/report.txt; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(1)/openroad.log; fi; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(1)/report.txt)" = "$(2): PASS"
endef

# TRANSITIONS
# Slow corner with the ageing derate, as the specification's limits are stated.
# scan_en is left free so that its tree has transitions too.
TRANSITION_DIR := $(HANDOFF_DIR)/transition
.PHONY: transition-report
transition-report:
	$(call handoff_inputs,$(TRANSITION_DIR),$(HANDOFF_DB) $(HANDOFF_SDC) $(HANDOFF_SPEF) \
	  $(if $(HANDOFF_SPEF),$(HANDOFF_NETLIST)))
	@$(handoff_env) LIB_CORNER=SS SIGNOFF_ROLE=slow VQE_SCAN_EN_FREE=1 REPORT_DIR=$(TRANSITION_DIR) \
	  $(HANDOFF_OPENROAD) scripts/transition_report.tcl > $(TRANSITION_DIR)/openroad.log 2>&1; status=$$?; \
	  $(call handoff_report,$(TRANSITION_DIR),transition_report)

# IDLE POWER
# The netlist runs the testbench's idle and workload runs twice each: once whole,
# which must pass and prints the window, and once cut to that window with the
# simulator writing the activity (SAIF) of the design. Reset-less registers start
# from a seeded random state rather than unknown, as on silicon. Power is taken at
# the typical corner, where sign-off takes it; POWER_CORNER=SS gives the slow one.
# Three figures are judged: standard cells idle against sustained, the SRAMs in idle,
# and the whole block idle against sustained.
POWER_DIR := $(HANDOFF_DIR)/idle_power
POWER_CORNER ?= TT
POWER_LIMIT_PCT ?= 15
POWER_SRAM_LIMIT_MW ?= 1.0
POWER_BLOCK_LIMIT_PCT ?= 15
POWER_SRAM_COUNT ?= 7
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
# The testbench's own defines, such as the metal revision that ID must read
POWER_BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))')
POWER_SIM := poppy sim --threads 4 --seed 1 --timescale 1ns/1ps -nospecify -initreg random:1 \
  $(addprefix +define+,$(POWER_BENCH_DEFINES))
POWER_MODELS := $(wildcard tb/models/*.sv)
POWER_CELLS := $(POWER_DIR)/cells/asap7_cells.v
# The activity run keeps a copy of the layout, netlist and SPEF that it simulated,
# and the power analysis reads that copy, so a flow run in between cannot part them.
POWER_LAYOUT := $(POWER_DIR)/layout$(suffix $(HANDOFF_DB))
POWER_NETLIST := $(POWER_DIR)/netlist.v
POWER_SPEF := $(if $(HANDOFF_SPEF),$(POWER_DIR)/parasitics.spef)
POWER_IDLE_SAIF ?= $(POWER_DIR)/idle.saif
POWER_WORKLOAD_SAIF ?= $(POWER_DIR)/workload.saif
# A window shorter than the workload run's, in ns from its start; empty takes it whole.
POWER_WORKLOAD_NS ?=

# $(call power_activity,RUN,START FIGURE,END FIGURE,LENGTH NS)
# poppy's -timeout stops at the last event before the limit, so the activity may end
# up to one clock period early; the SAIF check allows exactly that.
define power_activity
	$(POWER_SIM) -I tb -f $(POWER_DIR)/files.f --top vqe_tb +test=$(1) +period_ns=$(POWER_PERIOD_NS) \
	  > $(POWER_DIR)/$(1)_whole.log 2>&1; status=$$?; \
	  test $$status -eq 0 && test "$$(grep -v '^poppy: ' $(POWER_DIR)/$(1)_whole.log | tail -n 1)" = "BENCH PASS" || \
	  { grep -E 'BENCH|CHECK FAILED|error' $(POWER_DIR)/$(1)_whole.log | head; echo "FAIL $(1): the netlist run did not pass"; exit 1; }
	@start=$$(sed -n 's/^FIGURE $(2) //p' $(POWER_DIR)/$(1)_whole.log); \
	  end=$$(sed -n 's/^FIGURE $(3) //p' $(POWER_DIR)/$(1)_whole.log); \
	  test -n "$$start" && test -n "$$end" || { echo "FAIL $(1): no FIGURE $(2) or $(3)"; exit 1; }; \
	  $(if $(4),end=$$(( end < start + $(4) ? end : start + $(4) ));) \
	  echo "$$start $$end" > $(POWER_DIR)/$(1).window; echo "$(1) window $$start to $$end ns"
	read start end < $(POWER_DIR)/$(1).window; \
	  $(POWER_SIM) -I tb -f $(POWER_DIR)/files.f --top vqe_tb +test=$(1) +period_ns=$(POWER_PERIOD_NS) \
	  --activity $(POWER_DIR)/$(1).saif --activity-scope vqe_tb.dut --activity-from $$((start * 1000)) \
	  -timeout $$((end * 1000)) --status $(POWER_DIR)/$(1).status --status-ended > $(POWER_DIR)/$(1)_window.log 2>&1; \
	  grep -q "^timeout " $(POWER_DIR)/$(1).status && ! grep -qE 'CHECK FAILED|BENCH FAIL' $(POWER_DIR)/$(1)_window.log || \
	  { cat $(POWER_DIR)/$(1).status; tail -n 5 $(POWER_DIR)/$(1)_window.log; echo "FAIL $(1): the window run did not end at $$end ns"; exit 1; }; \
	  tclsh scripts/saif_activity.tcl $(POWER_DIR)/$(1).saif --scope vqe_tb/dut --window-ns $$start $$end \
	    --tolerance-ns $(POWER_PERIOD_NS) -o $(POWER_DIR)/$(1)_window.tsv
endef

.PHONY: idle-power-activity
idle-power-activity:
	$(call handoff_inputs,$(POWER_DIR),$(HANDOFF_NETLIST) $(HANDOFF_DB) $(HANDOFF_SPEF) tb/vqe_tb.sv $(POWER_MODELS))
	cp $(HANDOFF_NETLIST) $(POWER_NETLIST)
	cp $(HANDOFF_DB) $(POWER_LAYOUT)
	$(if $(POWER_SPEF),cp $(HANDOFF_SPEF) $(POWER_SPEF))
	sha256sum $(POWER_NETLIST) $(POWER_LAYOUT) $(POWER_SPEF) >> $(POWER_DIR)/inputs.sha256
	mkdir -p $(POWER_DIR)/cells
	tclsh scripts/asap7_cell_models.tcl --skip $(POWER_MODELS) -o $(POWER_CELLS)
	printf '%s\n' $(POWER_CELLS) $(POWER_MODELS) $(POWER_NETLIST) tb/vqe_tb.sv > $(POWER_DIR)/files.f
	$(call power_activity,idle,idle_start_ns,idle_end_ns,)
	$(call power_activity,workload,workload_start_ns,workload_end_ns,$(POWER_WORKLOAD_NS))

# The activity is simulated unless both SAIF files are given on the command line.
POWER_ANALYSIS_DIR := $(POWER_DIR)/analysis
POWER_GIVEN := $(and $(filter command line,$(origin POWER_IDLE_SAIF)),$(filter command line,$(origin POWER_WORKLOAD_SAIF)))
.PHONY: idle-power-report
idle-power-report: $(if $(POWER_GIVEN),,idle-power-activity)
	rm -rf $(POWER_ANALYSIS_DIR) && mkdir -p $(POWER_ANALYSIS_DIR)
	sha256sum $(POWER_LAYOUT) $(POWER_NETLIST) $(POWER_SPEF) $(POWER_IDLE_SAIF) $(POWER_WORKLOAD_SAIF) \
	  > $(POWER_ANALYSIS_DIR)/inputs.sha256
	tclsh scripts/saif_activity.tcl $(POWER_IDLE_SAIF) --scope vqe_tb/dut -o $(POWER_ANALYSIS_DIR)/idle.tsv
	tclsh scripts/saif_activity.tcl $(POWER_WORKLOAD_SAIF) --scope vqe_tb/dut -o $(POWER_ANALYSIS_DIR)/workload.tsv
	@$(handoff_env) HANDOFF_DB=$(POWER_LAYOUT) HANDOFF_NETLIST=$(POWER_NETLIST) HANDOFF_SPEF=$(POWER_SPEF) \
	  LIB_CORNER=$(POWER_CORNER) SIGNOFF_ROLE=$(if $(filter SS,$(POWER_CORNER)),slow,typical) \
	  REPORT_DIR=$(POWER_ANALYSIS_DIR) IDLE_ACTIVITY=$(POWER_ANALYSIS_DIR)/idle.tsv \
	  WORKLOAD_ACTIVITY=$(POWER_ANALYSIS_DIR)/workload.tsv POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) \
	  POWER_SRAM_LIMIT_MW=$(POWER_SRAM_LIMIT_MW) POWER_BLOCK_LIMIT_PCT=$(POWER_BLOCK_LIMIT_PCT) \
	  POWER_SRAM_COUNT=$(POWER_SRAM_COUNT) \
	  $(HANDOFF_OPENROAD) scripts/idle_power.tcl > $(POWER_ANALYSIS_DIR)/openroad.log 2>&1; status=$$?; \
	  $(call handoff_report,$(POWER_ANALYSIS_DIR),idle_power)

# LAYOUT
# The utilization target holds from RTL freeze; before it the figure is reported only.
# Every standard cell must have a whole spare cluster within the reach limit.
LAYOUT_DIR := $(HANDOFF_DIR)/layout
LAYOUT_UTILIZATION_PCT ?= 52
LAYOUT_UTILIZATION_TOLERANCE_PCT ?= 2
LAYOUT_FROZEN ?= 1
LAYOUT_SLVT_LIMIT_PCT ?= 25
LAYOUT_SPARE_REACH_UM ?= 20
.PHONY: layout-checks
layout-checks:
	$(call handoff_inputs,$(LAYOUT_DIR),$(HANDOFF_DB) flow/config.mk)
	@$(handoff_env) FLOW_CONFIG=flow/config.mk UTILIZATION_PCT=$(LAYOUT_UTILIZATION_PCT) \
	  UTILIZATION_TOLERANCE_PCT=$(LAYOUT_UTILIZATION_TOLERANCE_PCT) FROZEN=$(LAYOUT_FROZEN) \
	  SLVT_LIMIT_PCT=$(LAYOUT_SLVT_LIMIT_PCT) SPARE_REACH_UM=$(LAYOUT_SPARE_REACH_UM) REPORT_DIR=$(LAYOUT_DIR) \
	  $(HANDOFF_OPENROAD) scripts/layout_checks.tcl > $(LAYOUT_DIR)/openroad.log 2>&1; status=$$?; \
	  $(call handoff_report,$(LAYOUT_DIR),layout_checks)
