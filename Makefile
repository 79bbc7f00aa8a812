SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# BUILD VARIANT
# The default build is the UHD 50p block at 18 lanes, under build/. VARIANT=60p
# builds the UHD 60p derivative at 21 lanes from the same RTL, constraints, flow and
# scripts, under build/60p/, with its own design description, sign-off configuration
# and clock reference (Dravite-VQE plan, section UHD 60p derivative). Every target
# below takes the variable, for example make route VARIANT=60p.
VARIANT ?= 50p
ifeq ($(VARIANT),50p)
OUT := build
VARIANT_SUFFIX :=
else ifeq ($(VARIANT),60p)
OUT := build/60p
VARIANT_SUFFIX := _60p
override LANES := 21
# The layout checks hold the derivative to its own utilization on the 50p outline.
LAYOUT_UTILIZATION_PCT := 56
else
$(error VARIANT is 50p or 60p, not $(VARIANT))
endif

# METAL REVISION
# Metal revision 1 of route-16 and of 60p-route-02 (releases 1.4 and 1.5) is built
# from commit 0b8e1b2 (tag v1.5) with REVISION=1. Its scripts and patches stay in
# eco/, but the sources have changed since, so this tree builds no revision.
REVISION ?= 0
ifneq ($(REVISION),0)
$(error metal revision $(REVISION) builds at commit 0b8e1b2 (tag v1.5), not from these sources)
endif
REVISION_SUFFIX :=
SUFFIX := $(VARIANT_SUFFIX)$(REVISION_SUFFIX)

include tools/tools.mk

TOP := dravite_vqe
DESIGN_JSON := design$(SUFFIX).json
SIGNOFF_CONFIG := signoff/$(TOP)$(SUFFIX).toml
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_MASTERS := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64

# DESIGN SOURCES
# The file list is the sign-off design description's.
BUILD := $(OUT)/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"]))')
SDC := constraints/func.sdc
RTL_DEFINES := $(if $(LANES),VQE_LANES=$(LANES))
RTL_DIR := $(firstword $(RTL_INCLUDE))
# A metal revision's sources place a tie-high cell, which has no model in
# tb/models, so its RTL simulations also read the kit's cell models.
RTL_CELL_MODELS = $(if $(BASE_OUT),$(CHECKS_CELLS))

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
# new date alone. Each stage deletes only its own results: make has already seen the
# later stages' files, and would not build again one that a rerun with the same
# result had deleted.
# The sum goes to a file of its own first, so two make runs side by side cannot take
# each other's half-written sum for a change.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "stamp $(@F) changed"; fi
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

# The clock references are read only after the layout, by sign-off and the hand-off.
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/*.svh) $(filter-out constraints/clock_reference%,$(wildcard constraints/*)) \
	  tools/synth.tcl,\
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
# The revision ties kept, then floorplan, macros, taps, grid, the scan swap and the
# spare cells, in the stock flow's stages.
$(STAMPS)/floorplan.sha: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(SDC) flow/config.mk flow/revision_ties.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	  flow/spare_cells.tcl,\
	  $(CORE_WIDTH) $(CORE_HEIGHT) $(flow_tool_settings))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* && mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

.PHONY: floorplan
floorplan: $(FLOORPLAN_DB)

# PLACEMENT
# First global placement, scan stitching by location, timing-driven global placement,
# repair, detailed placement and the flow's own checks; then the placed views.
$(STAMPS)/place.sha: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(SDC) flow/config.mk flow/pins.tcl flow/pins_release_1_0.tcl flow/scan_stitch.tcl \
	  flow/clock_gates.tcl \
	  flow/place_checks.tcl flow/place_views.tcl flow/place_images.tcl,$(flow_tool_settings))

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

# CLOCK TREE
# Each SRAM gate's clock pin comes off before the tree and joins a copy of a buffer
# two levels above its nearest ungated register leaf after it, the scan chains are
# stitched again by gate and leaf, the SDC is read again with propagated clocks, and
# timing is repaired at the slow and fast corners.
CTS_DB := $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: FORCE | $(PLACE_DB)
	$(call stamp,$(PLACE_DB) $(SDC) flow/config.mk flow/clock_tree_pre.tcl flow/clock_tree_post.tcl \
	  flow/scan_restitch.tcl flow/clock_trunk.tcl $(ROUTER_TRUNK_HOOK),$(flow_tool_settings))

$(CTS_DB): $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_*
	$(FLOW) do-cts
	grep -E "FLW-098|SRAM .* clocked|worst slack" $(BUILD)/logs/asap7/$(TOP)/base/4_1_cts.log

.PHONY: cts
cts: $(CTS_DB)

# GLOBAL ROUTING
# The trunk nets keep to M6 and M7. The congestion map and its picture are read
# before detailed routing starts.
GRT_DB := $(RESULTS)/5_1_grt.odb
ROUTE_VIEWS := $(BUILD)/route

$(STAMPS)/grt.sha: FORCE | $(CTS_DB)
	$(call stamp,$(CTS_DB) flow/config.mk flow/global_route.tcl flow/clock_trunk.tcl $(ROUTER_TRUNK_HOOK),$(flow_tool_settings))

$(GRT_DB): $(STAMPS)/grt.sha
	rm -f $(RESULTS)/5_1_*
	$(FLOW) do-5_1_grt
	sed -n '/Final congestion report/,/^Total/p' $(BUILD)/logs/asap7/$(TOP)/base/5_1_grt.log | tail -12

.PHONY: grt
grt: $(GRT_DB)

# DETAILED ROUTING AND FILL
ROUTE_DB := $(RESULTS)/5_route.odb

$(STAMPS)/route.sha: FORCE | $(GRT_DB)
	$(call stamp,$(GRT_DB) flow/config.mk flow/clock_trunk.tcl $(ROUTER_TRUNK_HOOK) $(ROUTER_FINISH_HOOK),$(flow_tool_settings))

$(ROUTE_DB): $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route*
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route
route: $(ROUTE_DB)

# POST-ROUTE ECO
# The routed layout is timed in every mode at both corners as sign-off times it, and
# any setup, hold, slew, capacitance or fanout miss is repaired by sizing and buffering,
# routed incrementally and filled again. A clean layout passes through unchanged, so
# 6_1_fill.odb is then a copy of 5_route.odb. The stage fails on any miss it leaves.
ECO_DB := $(RESULTS)/6_1_fill.odb

$(STAMPS)/eco.sha: FORCE | $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB) $(RESULTS)/5_route.sdc constraints/func.sdc constraints/shift.sdc flow/config.mk \
	  flow/eco.tcl flow/eco_check.tcl flow/eco_extract.tcl flow/global_route.tcl flow/clock_trunk.tcl \
	  $(ROUTER_TRUNK_HOOK) $(ROUTER_FINISH_HOOK),$(flow_tool_settings))

$(ECO_DB): $(STAMPS)/eco.sha
	rm -f $(RESULTS)/6_1_* $(RESULTS)/eco_* $(REPORTS)/eco*
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep -v '^#' $(REPORTS)/eco.txt

.PHONY: eco
eco: $(ECO_DB)

# FINAL VIEWS AND GDS
# The final report reads the ECO's 6_1_fill.odb, and the GDS is merged from the final
# DEF. The hand-off views are copied under final/ with the design's name.
FINAL_DB := $(RESULTS)/6_final.odb
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds
FINAL_VIEWS := $(BUILD)/final

ifeq ($(REVISION),0)
$(STAMPS)/final.sha: FORCE | $(ECO_DB)
	$(call stamp,$(ECO_DB) flow/config.mk flow/final_report.tcl,$(flow_tool_settings))

$(FINAL_GDS): $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_final.* $(RESULTS)/6_1_merged.gds && rm -rf $(FINAL_VIEWS)
	$(FLOW) do-6_final.sdc do-6_report
	$(FLOW) do-gds
	mkdir -p $(FINAL_VIEWS)
	for view in def v spef sdc gds; do cp $(RESULTS)/6_final.$$view $(FINAL_VIEWS)/$(TOP).$$view; done
	cp $(REPORTS)/scan_chains_cts.txt $(FINAL_VIEWS)/scan_chains.txt
	cp $(REPORTS)/scan_chain_order.txt $(FINAL_VIEWS)/scan_chain_order.txt
endif

.PHONY: final gds
final gds: $(FINAL_GDS)

# ECO VIEWS AGAINST SIGN-OFF
# The stage's four views time the DEF that a sign-off run read, and its 20 worst setup
# ends at SS and 20 worst hold ends at FF in each mode must have that run's slack
# within 1 ps. The DEF must be the one whose sum the run's report records.
ECO_SIGNOFF_DIR ?= $(OUT)/signoff/full
ECO_COMPARE_DEF ?= $(RESULTS)/6_final.def
ECO_COMPARE := $(OUT)/eco_compare
ECO_COMPARE_REPORTS := $(abspath $(ECO_COMPARE))/reports/asap7/$(TOP)/base

.PHONY: eco-compare
eco-compare:
	@test -f $(ECO_SIGNOFF_DIR)/report.json || { echo "no sign-off report in $(ECO_SIGNOFF_DIR)"; exit 1; }
	@sum=$$(sha256sum < $(ECO_COMPARE_DEF) | cut -d ' ' -f 1) && grep -q "\"$$sum\"" $(ECO_SIGNOFF_DIR)/report.json || \
	  { echo "$(ECO_COMPARE_DEF) is not the DEF that $(ECO_SIGNOFF_DIR) read"; exit 1; }
	rm -rf $(ECO_COMPARE) && mkdir -p $(ECO_COMPARE_REPORTS)
	$(FLOW) WORK_HOME=$(abspath $(ECO_COMPARE)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_views \
	  ECO_VIEWS_DEF=$(abspath $(ECO_COMPARE_DEF)) VQE_CLOCK_REFERENCE=$(CURDIR)/$(CLOCK_REFERENCE)
	grep -v '^#' $(ECO_COMPARE_REPORTS)/eco.txt
	tclsh scripts/eco_compare.tcl $(ECO_COMPARE_REPORTS) compare $(ECO_SIGNOFF_DIR) | tee $(ECO_COMPARE)/compare.txt

# ECO DEMONSTRATION
# A copy of the routed layout gets one driver on a critical path swapped for the
# weakest cell of its kind, with its nets routed again. The ECO stage must find the
# miss, repair it and pass its own recheck in all four views.
ECO_DEMO := $(OUT)/eco_demo
ECO_DEMO_RESULTS := $(abspath $(ECO_DEMO))/results/asap7/$(TOP)/base
ECO_DEMO_REPORTS := $(abspath $(ECO_DEMO))/reports/asap7/$(TOP)/base
ECO_DEMO_FLOW = $(FLOW) WORK_HOME=$(abspath $(ECO_DEMO))

.PHONY: eco-demo
eco-demo: $(ROUTE_DB)
	rm -rf $(ECO_DEMO) && mkdir -p $(ECO_DEMO_RESULTS) $(ECO_DEMO_REPORTS)
	cp $(ROUTE_DB) $(ECO_DEMO_RESULTS)/5_route_clean.odb
	cp $(RESULTS)/5_route.sdc $(ECO_DEMO_RESULTS)/5_route.sdc
	$(ECO_DEMO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_plant.tcl RUN_LOG_NAME_STEM=6_0_eco_plant \
	  ECO_SOURCE_DB=$(ECO_DEMO_RESULTS)/5_route_clean.odb ECO_PLANT_DB=$(ECO_DEMO_RESULTS)/5_route.odb \
	  ECO_PLANT_SPEF=$(ECO_DEMO_RESULTS)/eco_plant.spef ECO_PLANT_REPORT=$(ECO_DEMO_REPORTS)/eco_plant.txt
	$(ECO_DEMO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cat $(ECO_DEMO_REPORTS)/eco_plant.txt
	grep -v '^#' $(ECO_DEMO_REPORTS)/eco.txt
	grep -q 'violations in the sign-off views, repairing' $(ECO_DEMO_REPORTS)/eco.txt
	grep -q 'repaired, and clean in all four views' $(ECO_DEMO_REPORTS)/eco.txt

# ROUTED PICTURE
# Written into the build folder only; make doc-pictures copies the small one into doc/.
.PHONY: routed-picture
routed-picture: $(FINAL_GDS)
	mkdir -p $(ROUTE_VIEWS)
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(FINAL_DEF) ROUTE_VIEWS=$(ROUTE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/route_images.tcl > $(ROUTE_VIEWS)/images.log 2>&1 || { tail $(ROUTE_VIEWS)/images.log; exit 1; }
	magick $(ROUTE_VIEWS)/routed_full.png -resize 1200x $(ROUTE_VIEWS)/routed_layout.png
	magick $(ROUTE_VIEWS)/routed_full.png -resize 800x -colors 64 $(ROUTE_VIEWS)/routed_layout_doc.png

# CLOCK REPORT
# Skew and insertion delay over every clock sink, SRAM clock pins included, at the
# slow corner with ageing, and the share of the routed trunk on M6 and M7.
CLOCK_REPORT_DIR := $(BUILD)/clock_report
CLOCK_REPORT_DEF ?= $(FINAL_DEF)
CLOCK_REPORT_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_SKEW_LIMIT_PS ?= 80
CLOCK_INSERTION_LIMIT_PS ?= 350
CLOCK_TRUNK_SHARE_PCT ?= 90

.PHONY: clock-report
clock-report:
	rm -rf $(CLOCK_REPORT_DIR) && mkdir -p $(CLOCK_REPORT_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" CLOCK_DEF=$(CLOCK_REPORT_DEF) \
	  CLOCK_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_SDC=$(SDC) SIGNOFF_ROLE=slow VQE_SCAN_EN_FREE=1 \
	  SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
	  TRUNK_SHARE_PCT=$(CLOCK_TRUNK_SHARE_PCT) \
	  openroad -no_init -threads 4 -exit scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/openroad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO) |^clock_report: ' $(CLOCK_REPORT_DIR)/openroad.log | tee $(CLOCK_REPORT_DIR)/report.txt; \
	  if [ $$status -ne 0 ]; then tail -n 3 $(CLOCK_REPORT_DIR)/openroad.log; fi; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(CLOCK_REPORT_DIR)/report.txt)" = "clock_report: PASS"

# The report must fail on a trunk that leaves M6 and M7: here a copy of the routed
# DEF with the first M7 wire of the root net moved to M3.
CLOCK_CHECK_DIR := $(BUILD)/clock_report_check

.PHONY: clock-report-check
clock-report-check:
	rm -rf $(CLOCK_CHECK_DIR) && mkdir -p $(CLOCK_CHECK_DIR)
	awk '/^ *- clknet_0_core_clk /{net = 1} net && !moved && sub(/NEW M7 /, "NEW M3 ") {moved = 1} \
	  net && /;$$/{net = 0} {print}' $(FINAL_DEF) > $(CLOCK_CHECK_DIR)/$(TOP).def
	if $(MAKE) --no-print-directory clock-report CLOCK_REPORT_DEF=$(CLOCK_CHECK_DIR)/$(TOP).def \
	  CLOCK_REPORT_DIR=$(CLOCK_CHECK_DIR)/report; then echo "the clock report passed a trunk on M3"; exit 1; fi
	grep -q '^FAIL trunk' $(CLOCK_CHECK_DIR)/report/report.txt

# CLOCK BRANCH
# One gate's branch of the routed tree, and the clock of one path below it: late,
# early and nominal arrivals, and the skew that the path pays once the shared part's
# pessimism is given back. The defaults are release 1.1's worst setup path.
CLOCK_BRANCH_DIR := $(BUILD)/clock_branch
CLOCK_BRANCH_GATE ?= g_lane[3].u_cg_lane.u_icg
CLOCK_BRANCH_FROM ?= g_lane[3].u_lane.difference[13][1]$$_DFF_P_
CLOCK_BRANCH_TO ?= g_lane[3].u_lane.row_sum[10]$$_DFF_P_

.PHONY: clock-branch
clock-branch:
	rm -rf $(CLOCK_BRANCH_DIR) && mkdir -p $(CLOCK_BRANCH_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" CLOCK_DEF=$(CLOCK_REPORT_DEF) \
	  CLOCK_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_SDC=$(SDC) SIGNOFF_ROLE=slow \
	  BRANCH_GATE='$(CLOCK_BRANCH_GATE)' BRANCH_FROM='$(CLOCK_BRANCH_FROM)' BRANCH_TO='$(CLOCK_BRANCH_TO)' \
	  openroad -no_init -threads 4 -exit scripts/clock_branch.tcl > $(CLOCK_BRANCH_DIR)/openroad.log 2>&1; status=$$?; \
	  grep -E '^(BRANCH|TRUNK|PATH|NOMINAL|FAIL) |^clock_branch: ' $(CLOCK_BRANCH_DIR)/openroad.log | tee $(CLOCK_BRANCH_DIR)/report.txt; \
	  if [ $$status -ne 0 ]; then tail -n 3 $(CLOCK_BRANCH_DIR)/openroad.log; fi; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(CLOCK_BRANCH_DIR)/report.txt)" = "clock_branch: done"

# SPARE CELL CHECKS
# The layout checks must fail on a cluster with one cell moved 0.54 um or one cell
# removed, and on a hole of two neighbouring clusters, each made in a copy of the
# placed DEF at the middle of the core.
SPARE_FAULT_SOURCE ?= $(PLACED_DEF)
SPARE_FAULT_DIR := $(OUT)/reports/spare_faults

.PHONY: spare-checks-test
spare-checks-test:
	rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	@for case in moved:spare_clusters missing:spare_clusters hole:spare_reach; do \
	  fault=$${case%%:*}; item=$${case##*:}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" FAULT_SOURCE=$(SPARE_FAULT_SOURCE) \
	    SPARE_FAULT=$$fault FAULT_DEF=$(SPARE_FAULT_DIR)/$$fault.def \
	    openroad -no_init -exit scripts/spare_faults.tcl > $(SPARE_FAULT_DIR)/$$fault.log 2>&1 || \
	    { tail -n 3 $(SPARE_FAULT_DIR)/$$fault.log; exit 1; }; \
	  grep '^fault: ' $(SPARE_FAULT_DIR)/$$fault.log; \
	  if $(MAKE) --no-print-directory layout-checks HANDOFF_DB=$(SPARE_FAULT_DIR)/$$fault.def \
	    LAYOUT_DIR=$(SPARE_FAULT_DIR)/$$fault > /dev/null 2>&1; then \
	    echo "the layout checks passed a layout with a spare cell $$fault"; exit 1; fi; \
	  grep "^FAIL $$item: " $(SPARE_FAULT_DIR)/$$fault/report.txt || \
	    { echo "no FAIL $$item for a spare cell $$fault"; exit 1; }; \
	done

# HOLD BUFFERS BY CLASS
# The hold buffers of the routed layout, classed by the loads that they reach.
HOLD_CLASSES_DEF ?= $(FINAL_DEF)
HOLD_CLASSES_DIR := $(OUT)/reports/hold_classes

.PHONY: hold-classes
hold-classes:
	rm -rf $(HOLD_CLASSES_DIR) && mkdir -p $(HOLD_CLASSES_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" HOLD_DEF=$(HOLD_CLASSES_DEF) \
	  openroad -no_init -exit scripts/hold_classes.tcl > $(HOLD_CLASSES_DIR)/openroad.log 2>&1 || \
	  { tail -n 3 $(HOLD_CLASSES_DIR)/openroad.log; exit 1; }
	grep '^hold_classes: ' $(HOLD_CLASSES_DIR)/openroad.log | tee $(HOLD_CLASSES_DIR)/report.txt

# GATES WITH TIED INPUTS
# Gates with two or more inputs on one net, by master, in the synthesized and the
# routed netlists, and which of the routed ones a step after synthesis made.
TIED_ROUTED_NETLIST ?= $(FINAL_VIEWS)/$(TOP).v
TIED_INPUTS_DIR := $(OUT)/reports/tied_inputs
tied_inputs = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACRO_MASTERS)" DESIGN_TOP=$(TOP) \
  sta -no_init -no_splash -threads 1 -exit scripts/tied_inputs.tcl

.PHONY: tied-inputs
tied-inputs:
	rm -rf $(TIED_INPUTS_DIR) && mkdir -p $(TIED_INPUTS_DIR)
	TIED_NETLIST=$(NETLIST) TIED_LIST=$(TIED_INPUTS_DIR)/synthesized.txt $(tied_inputs) \
	  > $(TIED_INPUTS_DIR)/synthesized.log 2>&1 || { tail -n 3 $(TIED_INPUTS_DIR)/synthesized.log; exit 1; }
	TIED_NETLIST=$(TIED_ROUTED_NETLIST) TIED_LIST=$(TIED_INPUTS_DIR)/routed.txt \
	  TIED_EARLIER=$(TIED_INPUTS_DIR)/synthesized.txt $(tied_inputs) \
	  > $(TIED_INPUTS_DIR)/routed.log 2>&1 || { tail -n 3 $(TIED_INPUTS_DIR)/routed.log; exit 1; }
	grep -h '^tied_inputs: ' $(TIED_INPUTS_DIR)/synthesized.log $(TIED_INPUTS_DIR)/routed.log \
	  | tee $(TIED_INPUTS_DIR)/report.txt

# PINS AGAINST RELEASE 1.0
# Every signal pin of the routed DEF must stand, on the same layer, within 1 nm of
# where flow/pins_release_1_0.tcl puts it. That file is generated from release 1.0's
# placed DEF by scripts/pin_placement.tcl, and the same script reads the routed DEF
# here. The 1 nm is the pin placer's rounding: a west-edge pin placed by location
# has its origin 1 nm further in than the placer's own, and its shape ends on the
# die edge all the same.
PINS_CHECK_DEF ?= $(FINAL_DEF)
PINS_CHECK_DIR := $(OUT)/reports/pins_check

.PHONY: pins-check
pins-check:
	rm -rf $(PINS_CHECK_DIR) && mkdir -p $(PINS_CHECK_DIR)
	tclsh scripts/pin_placement.tcl $(PINS_CHECK_DEF) "$(PINS_CHECK_DEF)" > $(PINS_CHECK_DIR)/pins.tcl
	@awk 'FNR == 1 {file++} /^place_pin / {gsub(/[{}]/, ""); key = $$3; \
	    if (file == 1) {layer[key] = $$5; x[key] = $$7; y[key] = $$8; next} \
	    seen[key] = 1; dx = $$7 - x[key]; dy = $$8 - y[key]; \
	    if (!(key in layer) || $$5 != layer[key] || dx > 0.0011 || dx < -0.0011 || dy > 0.0011 || dy < -0.0011) \
	      {bad++; if (bad <= 6) print "  " key " at " $$5 " " $$7 " " $$8}} \
	  END {for (key in layer) if (!(key in seen)) {bad++; print "  " key " missing"}; \
	    if (bad) {print "pins_check: FAIL, " bad " of " length(layer) " pins differ from release 1.0"; exit 1} \
	    print "pins_check: PASS, " length(seen) " signal pins within 1 nm of release 1.0, on the same layers"}' \
	  flow/pins_release_1_0.tcl $(PINS_CHECK_DIR)/pins.tcl | tee $(PINS_CHECK_DIR)/report.txt

# The small picture of the placed layout, built with the placement into the build
# folder only.
.PHONY: picture
picture: $(PLACE_DB)
	test -f $(VIEWS)/placed_layout.png
	@echo "placed picture: $(VIEWS)/placed_layout.png"

# SPARE CELL PICTURE
# The spare clusters alone among the macros, from the placed DEF, into the build
# folder; make doc-pictures copies it into doc/.
.PHONY: spare-picture
spare-picture: $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit flow/spare_images.tcl > $(VIEWS)/spare_images.log 2>&1 || { tail $(VIEWS)/spare_images.log; exit 1; }
	magick $(VIEWS)/spare_cells_full.png -resize 1200x -colors 32 $(VIEWS)/spare_cells.png

# DOCUMENT PICTURES
# The built pictures go into doc/images without their date and time chunks, so the
# same layout always gives the same bytes. Nothing is rebuilt here.
DOC_IMAGES := doc/images
DOC_PLACED_PICTURE := $(VIEWS)/placed_layout.png
DOC_ROUTED_PICTURE := $(ROUTE_VIEWS)/routed_layout_doc.png
DOC_SPARE_PICTURE := $(VIEWS)/spare_cells.png
# A metal revision keeps the base's placement, so it has a routed picture alone.
DOC_PICTURES := $(if $(BASE_OUT),routed_layout,placed_layout routed_layout spare_cells)
DOC_SOURCE_placed_layout = $(DOC_PLACED_PICTURE)
DOC_SOURCE_routed_layout = $(DOC_ROUTED_PICTURE)
DOC_SOURCE_spare_cells = $(DOC_SPARE_PICTURE)
.PHONY: doc-pictures
doc-pictures:
	@for picture in $(foreach name,$(DOC_PICTURES),$(DOC_SOURCE_$(name))); do \
	  test -f $$picture || { echo "no $$picture: make picture, make routed-picture and make spare-picture build it"; \
	  exit 1; }; done
	mkdir -p $(DOC_IMAGES)
	$(foreach name,$(DOC_PICTURES),magick $(DOC_SOURCE_$(name)) -strip -define png:exclude-chunks=date,time \
	  $(DOC_IMAGES)/$(name)$(SUFFIX).png &&) true

# CHECKS
.PHONY: check-floorplan equiv signoff-function signoff-early
check-floorplan: $(PLACE_DB)
	PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

equiv: $(PLACE_DB)
	$(call equivalence_check,$(BUILD)/equivalence,$(EQ_NETLIST))

# Synthesis and the flow leave scan_en free (VQE_SCAN_EN_FREE, exported above), and
# the sign-off command must not inherit that: its functional mode holds scan_en low.
SIGNOFF := env -u VQE_SCAN_EN_FREE signoff
SIGNOFF_JOBS := 8

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(OUT)/signoff/ci-function

signoff-early: $(PLACE_DB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(OUT)/signoff/ci-early

# FULL SIGN-OFF
# Every stage from an empty build folder to GDS, then the sign-off command and the
# project's own reports on the routed layout. Each step runs even when an earlier one
# failed, and its verdict is printed. SIGNOFF_FLAGS=--release applies the release
# bars.
SIGNOFF_FULL_JOBS := 8
SIGNOFF_FULL_DIR := $(OUT)/signoff/full
FINAL_HANDOFF = HANDOFF_DB=$(FINAL_VIEWS)/$(TOP).def HANDOFF_NETLIST=$(FINAL_VIEWS)/$(TOP).v \
  HANDOFF_SPEF=$(FINAL_VIEWS)/$(TOP).spef NETLIST=$(FINAL_VIEWS)/$(TOP).v SCAN_CHAIN_LIST=$(FINAL_VIEWS)/scan_chains.txt
SIGNOFF_REPORTS = clock-report transition-report idle-power-report layout-checks scan-shift-sim xcheck-sim \
  hold-classes mutant-proofs sram-read-check pins-check eco-compare uhd-frame function-points $(REVISION_REPORTS)

.PHONY: signoff signoff-full
signoff-full:
	@sum=$$(sha256sum < $(HANDOFF_LAYOUT_DEF) | cut -d ' ' -f 1) && grep -qx "set ::vqe_clock_layout $$sum" $(CLOCK_REFERENCE) || \
	  { echo "$(CLOCK_REFERENCE) was not fixed from $(HANDOFF_LAYOUT_DEF): run make clock-reference"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_FULL_DIR) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_FLAGS)

signoff:
	rm -rf $(BUILD) $(REVISION_SOURCE)
	$(MAKE) --no-print-directory routed-picture $(REVISION_PREPARE)
	@mkdir -p $(BUILD)/signoff_logs; failed=0; \
	for step in signoff-full $(SIGNOFF_REPORTS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(FINAL_HANDOFF) > $(BUILD)/signoff_logs/$$step.log 2>&1; \
	  then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  tail -n 3 $(BUILD)/signoff_logs/$$step.log; \
	  echo "=== $$step: $$result ($(BUILD)/signoff_logs/$$step.log)"; \
	done; \
	grep -h '^SIGNOFF ' $(BUILD)/signoff_logs/signoff-full.log | tail -n 1; \
	echo "$$failed of $(words signoff-full $(SIGNOFF_REPORTS)) steps failed"; \
	test $$failed -eq 0

# SIMULATION
# The testbench at the largest lane count, outside sign-off, one run for each of the
# design description's plusargs, at the core clock's period as sign-off gives it.
BENCH := python3 -c 'import json, sys; bench = json.load(open("$(DESIGN_JSON)"))["bench"]; \
  value = bench.get(sys.argv[1], []); print(value if isinstance(value, str) else "\n".join(value))'
BENCH_DEFINES = $(shell $(BENCH) defines)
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
	rm -rf $(BUILD) $(OUT)/signoff/ci-function $(OUT)/signoff/ci-early

# NETLIST SIMULATIONS AND HAND-OFF REPORTS
include tools/checks.mk
include tools/power.mk

# PROOFS OF THE MUTANTS THAT NO PORT SHOWS
include tests/mutants/proofs.mk

# SRAM READ CHECK AND THE TESTBENCH AT OTHER LANE COUNTS
include tests/sram/sram.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# METAL-ONLY CHANGE
include tests/metal_eco/metal_eco.mk

# UHD FRAME
include tests/uhd/uhd.mk

# CONTROL AND RATE POINTS
include tests/function/function.mk

