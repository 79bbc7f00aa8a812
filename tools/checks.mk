# NETLIST SIMULATIONS
# Scan shift through every chain, and the four-state run after reset, on a placed or
# routed netlist. NETLIST given on the command line names the netlist to check. A
# NETLIST set inside the Makefile names the synthesized netlist, which has no scan
# chains, so it is not taken here.
CHECK_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/place/dravite_vqe.v)
SCAN_CHAIN_LIST ?= $(firstword $(wildcard $(BUILD)/place/scan_chains.txt \
  $(BUILD)/reports/asap7/dravite_vqe/base/scan_chains.txt))
CHECKS_DIR := $(OUT)/checks
CHECKS_SIM := poppy sim --threads 4 --seed 1 --timescale 1ns/1ps
CHECKS_MODELS := $(wildcard tb/models/*.sv)
CHECKS_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_RTL = $(RTL_FILES)

# The kit's cell models, renamed for every threshold voltage, with the project's own
# clock gate model in place of the kit's.
$(CHECKS_CELLS): scripts/asap7_cell_models.tcl $(CHECKS_MODELS)
	mkdir -p $(@D)
	tclsh scripts/asap7_cell_models.tcl --skip $(CHECKS_MODELS) -o $@

# $(call check_result,LOG): passes only on the simulator's exit 0 and a last line PASS.
check_result = test $$status -eq 0 && test "$$(tail -n 1 $(1))" = PASS

# SCAN SHIFT
# The netlist is copied first, so the chain trace and the simulation read the same
# file even when the flow writes a new one meanwhile.
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
.PHONY: scan-shift-sim
scan-shift-sim: $(CHECKS_CELLS)
	@test -f $(CHECK_NETLIST) || { echo "FAIL no netlist at $(CHECK_NETLIST)"; exit 1; }
	rm -rf $(SCAN_SHIFT_DIR) && mkdir -p $(SCAN_SHIFT_DIR)
	cp $(CHECK_NETLIST) $(SCAN_SHIFT_DIR)/netlist.v
	sha256sum $(CHECK_NETLIST) > $(SCAN_SHIFT_DIR)/netlist.sha256
	printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MODELS) $(SCAN_SHIFT_DIR)/netlist.v tb/scan_shift_tb.sv \
	  > $(SCAN_SHIFT_DIR)/files.f
	@trace=0; tclsh scripts/scan_chains.tcl $(SCAN_SHIFT_DIR)/netlist.v \
	  $(if $(wildcard $(SCAN_CHAIN_LIST)),--flow-list $(SCAN_CHAIN_LIST)) \
	  --table $(SCAN_SHIFT_DIR)/chains.mem --report $(SCAN_SHIFT_DIR)/chains.txt || trace=1; \
	$(CHECKS_SIM) -nospecify -f $(SCAN_SHIFT_DIR)/files.f --top scan_shift_tb \
	  +chains=$(SCAN_SHIFT_DIR)/chains.mem > $(SCAN_SHIFT_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(chain |scan_out|FAIL|PASS)' $(SCAN_SHIFT_DIR)/sim.log | tail -n 40; \
	echo "scan shift on $(CHECK_NETLIST): simulator exit $$status, chain trace exit $$trace"; \
	test $$trace -eq 0 && $(call check_result,$(SCAN_SHIFT_DIR)/sim.log)

# FOUR-STATE RUN AFTER RESET
# The same testbench runs on the RTL and on the netlist, from unknown flops and
# memories (no initialisation option is given).
XCHECK_DIR := $(CHECKS_DIR)/xcheck
.PHONY: xcheck-sim
xcheck-sim: $(CHECKS_CELLS)
	@test -f $(CHECK_NETLIST) || { echo "FAIL no netlist at $(CHECK_NETLIST)"; exit 1; }
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	cp $(CHECK_NETLIST) $(XCHECK_DIR)/netlist.v
	sha256sum $(CHECK_NETLIST) > $(XCHECK_DIR)/netlist.sha256
	printf '%s\n' $(RTL_CELL_MODELS) $(CHECKS_RTL) $(CHECKS_MODELS) tb/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MODELS) $(XCHECK_DIR)/netlist.v tb/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@failed=0; \
	$(CHECKS_SIM) $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix +define+,$(RTL_DEFINES)) -f $(XCHECK_DIR)/rtl.f --top xcheck_tb \
	  > $(XCHECK_DIR)/rtl.log 2>&1; status=$$?; \
	grep -vE '^\s*(Time:|$$)' $(XCHECK_DIR)/rtl.log | tail -n 25; \
	if $(call check_result,$(XCHECK_DIR)/rtl.log); then echo "xcheck RTL: pass"; \
	else echo "xcheck RTL: FAIL ($(XCHECK_DIR)/rtl.log)"; failed=1; fi; \
	$(CHECKS_SIM) -nospecify -f $(XCHECK_DIR)/netlist.f --top xcheck_tb \
	  > $(XCHECK_DIR)/netlist.log 2>&1; status=$$?; \
	grep -vE '^\s*(Time:|$$)' $(XCHECK_DIR)/netlist.log | tail -n 25; \
	if $(call check_result,$(XCHECK_DIR)/netlist.log); then echo "xcheck $(CHECK_NETLIST): pass"; \
	else echo "xcheck $(CHECK_NETLIST): FAIL ($(XCHECK_DIR)/netlist.log)"; failed=1; fi; \
	exit $$failed
