# Scan shift test of the layout netlist

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/scan
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SEED ?= 1
PLUSARGS ?= +seed=$(SEED)
CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(ROOT)/flow/config.mk)
NETLIST ?= $(ROOT)/build/flow/views/mmse_engine.v
PLACED_ODB := $(ROOT)/build/flow/orfs/results/asap7/mmse_engine/base/3_place.odb

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/scan.mk

CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS := $(ROOT)/tb/models/fakeram7_256x256.sv
BENCH := $(ROOT)/tests/scan/scan_tb.sv

# Faults of the negative tests, with the line that each failure must print
FAULTS := broken swapped unclocked
broken_FAULT := cut-si
broken_REASON := scan_chains: ERROR chain [0-9]* is broken
swapped_FAULT := swap-si
swapped_REASON := scan flops are on no chain
unclocked_FAULT := stop-clock
unclocked_REASON := scan_tb: FAIL

# $(call shift_check,FOLDER,NETLIST): trace the chains, then shift a pattern through them
define shift_check
	@mkdir -p $(1)
	@test -s $(2) || { echo "scan: FAIL, no netlist at $(2)"; exit 1; }
	@echo "scan: tracing $(CHAINS) chains"
	@python3 $(ROOT)/scripts/scan_chains.py $(2) --chains $(CHAINS) \
		--package $(1)/scan_chains_pkg.sv --listing $(1)/chains.txt
	@# Map LVT and SLVT cells to the RVT models by name, because the kit ships RVT models alone
	@sed -E 's/^( *\w+_ASAP7_75t_)(L|SL) /\1R /' $(2) > $(1)/netlist_rvt.v
	@echo "scan: shifting in four states, seed $(SEED)"
	@$(call scan_sim,scan_tb,$(1)/scan_chains_pkg.sv $(BENCH) $(1)/netlist_rvt.v $(MACRO_MODELS),$(CELL_MODELS),$(1)/sim.log); \
		status=$$?; grep "^scan_tb\|^SCAN" $(1)/sim.log; \
		if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(1)/sim.log; then \
			echo "scan: FAIL, simulation ended with status $$status, see $(1)/sim.log"; tail -n 5 $(1)/sim.log; exit 1; fi
	@echo "scan: PASS, every chain of $(2) shifts"
endef

.PHONY: scan scan-placed scan-negative clean $(addprefix scan-,$(FAULTS)) $(addprefix negative-,$(FAULTS))

scan:
	$(call shift_check,$(BUILD)/layout,$(NETLIST))

# Placed netlist, for use before the layout is finished
$(BUILD)/placed.v: $(PLACED_ODB)
	@mkdir -p $(BUILD)
	@DESIGN_ODB=$(PLACED_ODB) NETLIST_OUT=$@ $(call pnr_script,$(ROOT)/flow/write_netlist.tcl) > $(BUILD)/placed.log 2>&1 \
		|| { tail -n 20 $(BUILD)/placed.log; exit 1; }

scan-placed: $(BUILD)/placed.v
	$(call shift_check,$(BUILD)/placed,$(BUILD)/placed.v)

# One fault in a copy of the netlist; these targets must fail
define fault_target
scan-$(1):
	@mkdir -p $(BUILD)/$(1)
	@python3 $(ROOT)/scripts/scan_fault.py $(NETLIST) $(BUILD)/$(1)/netlist.v $($(1)_FAULT)
	$$(call shift_check,$(BUILD)/$(1),$(BUILD)/$(1)/netlist.v)
endef
$(foreach fault,$(FAULTS),$(eval $(call fault_target,$(fault))))

# Pass only when every fault fails the check for its own reason
define negative_target
negative-$(1):
	@mkdir -p $(BUILD)
	@echo "scan-negative: scan-$(1) must fail"
	@if $$(MAKE) --no-print-directory scan-$(1) > $(BUILD)/negative_$(1).log 2>&1; then \
		echo "scan-negative: FAIL, scan-$(1) passed"; exit 1; fi
	@grep -q "$($(1)_REASON)" $(BUILD)/negative_$(1).log || { \
		echo "scan-negative: FAIL, scan-$(1) failed without '$($(1)_REASON)'"; tail -n 5 $(BUILD)/negative_$(1).log; exit 1; }
	@grep -m 2 "ERROR\|FAIL" $(BUILD)/negative_$(1).log
endef
$(foreach fault,$(FAULTS),$(eval $(call negative_target,$(fault))))

scan-negative: $(addprefix negative-,$(FAULTS))
	@echo "scan-negative: PASS, all $(words $(FAULTS)) faulty netlists fail the scan check"

clean:
	rm -rf $(BUILD)
