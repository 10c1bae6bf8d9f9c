# Datapath unit tests

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/datapath/unit
SEED ?= 1
THREADS ?= 4
PLUSARGS ?=
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include $(ROOT)/tools/unit.mk

TESTS := round lane lanes wrappers

round_SOURCES := $(ROOT)/rtl/mmse_round.sv $(ROOT)/tests/unit/round_tb.sv
lane_SOURCES := $(ROOT)/rtl/mmse_clock_gate.sv $(ROOT)/rtl/mmse_lane.sv $(ROOT)/tests/unit/lane_tb.sv
lanes_SOURCES := $(ROOT)/rtl/mmse_clock_gate.sv $(ROOT)/rtl/mmse_lane.sv $(ROOT)/rtl/mmse_lanes.sv $(ROOT)/tests/unit/lanes_tb.sv
wrappers_SOURCES := $(ROOT)/rtl/mmse_reset_sync.sv $(ROOT)/rtl/mmse_sram.sv $(ROOT)/tb/models/fakeram7_256x256.sv $(ROOT)/tests/unit/wrappers_tb.sv

round_LIBRARY :=
lane_LIBRARY := $(CELL_MODELS)
lanes_LIBRARY := $(CELL_MODELS)
wrappers_LIBRARY :=

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# Fail unless the run printed its pass line and no error
check_pass = { grep -q "_tb: PASS" $(1) && ! grep -q "ERROR\|FAIL" $(1); } || { echo "FAILED: $(1)"; tail -n 20 $(1); exit 1; }

.PHONY: unit $(TESTS) clean FORCE

unit: $(TESTS)
	@echo "unit: every test passed"

define unit_test
$(1): $(BUILD)/$(1).two_state.log $(BUILD)/$(1).four_state.log

$(BUILD)/$(1).two_state.log: $$($(1)_SOURCES) FORCE
	@mkdir -p $(BUILD)
	@echo "$(1): building for two states"
	@verilator $(VERILATOR_FLAGS) --top-module $(1)_tb -Mdir $(BUILD)/$(1)_two_state $$($(1)_SOURCES) $$(addprefix -v ,$$($(1)_LIBRARY)) > $(BUILD)/$(1).build.log 2>&1 || { tail -n 20 $(BUILD)/$(1).build.log; exit 1; }
	@echo "$(1): running in two states"
	@$(BUILD)/$(1)_two_state/V$(1)_tb $$(PLUSARGS) > $$@.tmp 2>&1 || { tail -n 20 $$@.tmp; exit 1; }
	@$$(call check_pass,$$@.tmp)
	@mv $$@.tmp $$@
	@grep "_tb: PASS" $$@

$(BUILD)/$(1).four_state.log: $$($(1)_SOURCES) FORCE
	@mkdir -p $(BUILD)
	@echo "$(1): running in four states"
	@$$(call four_state_run,$(1)_tb,$$($(1)_SOURCES),$$($(1)_LIBRARY),$$@.tmp) || { tail -n 20 $$@.tmp; exit 1; }
	@$$(call check_pass,$$@.tmp)
	@mv $$@.tmp $$@
	@grep "_tb: PASS" $$@
endef

$(foreach test,$(TESTS),$(eval $(call unit_test,$(test))))

FORCE:

clean:
	rm -rf $(BUILD)
