SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := dravite_vqe
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_MASTERS := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64

# DESIGN SOURCES
# The file list is the sign-off design description's.
BUILD := build/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
SDC := constraints/func.sdc
RTL_DEFINES := $(if $(LANES),VQE_LANES=$(LANES))

# SLOW CORNER LIBRARIES
# LVT first, since the first Liberty file sets the units and the first Vt gives the
# flops; SLVT is allowed beside it, and the macros' views come last.
VT_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(1)_SS_nldm_2*.lib*)
SYNTH_LIBS := $(call VT_LIBS,LVT) $(call VT_LIBS,SLVT) $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
RESULTS := $(BUILD)/results/asap7/$(TOP)/base
REPORTS := $(BUILD)/reports/asap7/$(TOP)/base
VIEWS := $(BUILD)/place
STAMPS := $(BUILD)/stamps
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB := $(RESULTS)/3_place.odb
PLACED_DEF := $(VIEWS)/$(TOP).def
PLACED_NETLIST := $(VIEWS)/$(TOP).v
EQ_NETLIST := $(VIEWS)/$(TOP)_eq.v

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD)) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC)) \
  $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)) $(flow_tool_settings)

# CONTENT STAMPS
# A stage's stamp holds the sha256 of its inputs and of its settings, and is written
# again only when that sum changes, so a stage reruns on new content and never on a
# new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
# Synthesis and the equivalence reference read one copy of the sources, taken when
# the stage starts, so an edit during a run cannot split them.
SNAPSHOT := $(SYNTH_DIR)/source
export SYNTH_OUT := $(SYNTH_DIR)
export SYNTH_TOP := $(TOP)
export SYNTH_SOURCES := $(addprefix $(SNAPSHOT)/,$(RTL_FILES))
export SYNTH_INCLUDE := $(addprefix $(SNAPSHOT)/,$(RTL_INCLUDE))
export SYNTH_DEFINES := $(RTL_DEFINES)
export SYNTH_SDC := $(SDC)
export SYNTH_SDC_DIR := /opt/signoff
export SYNTH_LIBS SYNTH_LEFS SYNTH_EFFORT SYNTH_THREADS
export VQE_SCAN_EN_FREE := 1
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/*.svh) $(wildcard constraints/*) tools/synth.tcl,\
	  $(TOP) $(RTL_DEFINES) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_THREADS) \
	  $(call synthesize,$(SYNTH_DIR)) $(call reference,$(SYNTH_DIR)))

$(NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SNAPSHOT)
	cp --parents $(RTL_FILES) $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDE))) $(SNAPSHOT)/
	$(call synthesize,$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(SYNTH_DIR))
	$(call reference,$(SYNTH_DIR))

.PHONY: synth
synth: $(NETLIST)

# FLOORPLAN
# Floorplan, macros, taps, grid and the scan swap, in the stock flow's stages.
$(STAMPS)/floorplan.sha: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(SDC) flow/config.mk flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,\
	  $(CORE_WIDTH) $(CORE_HEIGHT) $(flow_tool_settings))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	rm -rf $(RESULTS) $(REPORTS) $(BUILD)/logs $(BUILD)/objects && mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

.PHONY: floorplan
floorplan: $(FLOORPLAN_DB)

# PLACEMENT
# First global placement, scan stitching by location, timing-driven global placement,
# repair, detailed placement and the flow's own checks; then the placed views.
$(STAMPS)/place.sha: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(SDC) flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_checks.tcl \
	  flow/place_views.tcl flow/place_images.tcl,$(flow_tool_settings))

$(PLACE_DB): $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_* && rm -rf $(VIEWS)
	$(FLOW) do-place
	mkdir -p $(VIEWS)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_views.tcl RUN_LOG_NAME_STEM=3_views VIEWS_DIR=$(abspath $(VIEWS))
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/place_images.tcl > $(VIEWS)/images.log 2>&1 || { tail $(VIEWS)/images.log; exit 1; }
	magick $(VIEWS)/placement.png -resize 800x -colors 32 $(VIEWS)/placed_layout.png
	cat $(REPORTS)/3_place_timing.txt

.PHONY: place
place: $(PLACE_DB)

# The small picture of the placed layout for the documents.
.PHONY: picture
picture: $(PLACE_DB)
	mkdir -p doc/images
	cp $(VIEWS)/placed_layout.png doc/images/placed_layout.png

# CHECKS
.PHONY: check-floorplan equiv signoff-function signoff-early
check-floorplan: $(PLACE_DB)
	PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

equiv: $(PLACE_DB)
	$(call equivalence_check,$(BUILD)/equivalence,$(EQ_NETLIST))

SIGNOFF_JOBS := 8

signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

signoff-early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# SIMULATION
# The testbench at the largest lane count, outside sign-off, one run for each of the
# design description's plusargs, at the core clock's period as sign-off gives it.
BENCH := python3 -c 'import json, sys; bench = json.load(open("design.json"))["bench"]; \
  value = bench[sys.argv[1]]; print(value if isinstance(value, str) else "\n".join(value))'
SIM_DIR := $(BUILD)/sim_lanes24
.PHONY: sim-lanes24
sim-lanes24:
	rm -rf $(SIM_DIR) && mkdir -p $(SIM_DIR)
	@failed=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  $(call simulate,+define+VQE_LANES=24 -I rtl $$($(BENCH) inc | sed 's/^/-I /') $(RTL_FILES) \
	    tb/models/*.sv $$($(BENCH) files) --top $$($(BENCH) top) --seed 1 $$plusargs +period_ns=0.9091) \
	    > $(SIM_DIR)/run$$run.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "BENCH PASS" $(SIM_DIR)/run$$run.log && \
	     ! grep -q "BENCH FAIL" $(SIM_DIR)/run$$run.log; then echo "LANES=24 $$plusargs: pass"; \
	  else echo "LANES=24 $$plusargs: FAIL ($(SIM_DIR)/run$$run.log)"; failed=1; fi; \
	done < <($(BENCH) plusargs); \
	exit $$failed

# CI
# Each step runs even when an earlier one failed; the last line counts them.
TEST_STEPS := signoff-function place equiv signoff-early check-floorplan
.PHONY: test
test:
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "=== all steps in $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(BUILD) build/signoff/ci-function build/signoff/ci-early
