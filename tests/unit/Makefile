# Datapath unit tests

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/datapath/unit
SEED ?= 1
THREADS ?= 4
PLUSARGS ?=
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include $(ROOT)/tools/unit.mk

ROUND_SOURCES := $(ROOT)/rtl/mmse_round.sv $(ROOT)/tests/unit/round_tb.sv
LANE_SOURCES := $(ROOT)/rtl/mmse_clock_gate.sv $(ROOT)/rtl/mmse_lane.sv $(ROOT)/tests/unit/lane_tb.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# Each run must end with its pass line
check_pass = tail -n 20 $(1) | grep -q "PASS" || { echo "FAILED: $(1)"; tail -n 20 $(1); exit 1; }

.PHONY: unit round lane clean FORCE

unit: round lane
	@echo "unit: every test passed"

round: $(BUILD)/round.two_state.log $(BUILD)/round.four_state.log

lane: $(BUILD)/lane.two_state.log $(BUILD)/lane.four_state.log

$(BUILD)/round.two_state.log: $(ROUND_SOURCES) FORCE
	@mkdir -p $(BUILD)
	@echo "round: building for two states"
	@verilator $(VERILATOR_FLAGS) --top-module round_tb -Mdir $(BUILD)/round_two_state $(ROUND_SOURCES) > $(BUILD)/round.build.log 2>&1 || { tail -n 20 $(BUILD)/round.build.log; exit 1; }
	@echo "round: running in two states"
	@$(BUILD)/round_two_state/Vround_tb +verilator+seed+$(SEED) $(PLUSARGS) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@$(call check_pass,$@.tmp)
	@mv $@.tmp $@
	@grep "PASS" $@

$(BUILD)/round.four_state.log: $(ROUND_SOURCES) FORCE
	@mkdir -p $(BUILD)
	@echo "round: running in four states"
	@$(call four_state_run,round_tb,$(ROUND_SOURCES),,$@.tmp) || { tail -n 20 $@.tmp; exit 1; }
	@$(call check_pass,$@.tmp)
	@mv $@.tmp $@
	@grep "PASS" $@

$(BUILD)/lane.two_state.log: $(LANE_SOURCES) FORCE
	@mkdir -p $(BUILD)
	@echo "lane: building for two states"
	@verilator $(VERILATOR_FLAGS) --top-module lane_tb -Mdir $(BUILD)/lane_two_state $(LANE_SOURCES) -v $(CELL_MODELS) > $(BUILD)/lane.build.log 2>&1 || { tail -n 20 $(BUILD)/lane.build.log; exit 1; }
	@echo "lane: running in two states"
	@$(BUILD)/lane_two_state/Vlane_tb +verilator+seed+$(SEED) $(PLUSARGS) > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	@$(call check_pass,$@.tmp)
	@mv $@.tmp $@
	@grep "PASS" $@

$(BUILD)/lane.four_state.log: $(LANE_SOURCES) FORCE
	@mkdir -p $(BUILD)
	@echo "lane: running in four states"
	@$(call four_state_run,lane_tb,$(LANE_SOURCES),$(CELL_MODELS),$@.tmp) || { tail -n 20 $@.tmp; exit 1; }
	@$(call check_pass,$@.tmp)
	@mv $@.tmp $@
	@grep "PASS" $@

FORCE:

clean:
	rm -rf $(BUILD)
