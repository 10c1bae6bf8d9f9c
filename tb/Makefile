# Top-level testbench runs

ROOT := $(abspath ..)
BUILD := $(ROOT)/build/verif
THREADS ?= 4
SEED ?= 1
PERIOD_NS ?= 0.8138
SIM ?= two_state

include $(ROOT)/tools/unit.mk

# Sources as the sign-off configuration lists them, and the kit's clock-gate cell
RTL_FILES ?= $(addprefix $(ROOT)/,$(shell cd $(ROOT) && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
MODEL_FILES := $(ROOT)/tb/models/fakeram7_256x256.sv
BENCH_FILES := $(ROOT)/tb/mmse_engine_tb.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES = $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

# One run per entry, as in the design's bench plusargs
RUNS := workload latency reset range interferer columns config_switch corners slot_marks sample_count stress_a stress_b
workload_ARGS := +test=workload
latency_ARGS := +test=latency
reset_ARGS := +test=reset
range_ARGS := +test=range
interferer_ARGS := +test=interferer
columns_ARGS := +test=columns
config_switch_ARGS := +test=config_switch
corners_ARGS := +test=corners
slot_marks_ARGS := +test=slot_marks
sample_count_ARGS := +test=sample_count
stress_a_ARGS := +test=stress_a +seed=1
stress_b_ARGS := +test=stress_b +seed=2

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
BINARY := $(BUILD)/bench/Vmmse_engine_tb

# Fail unless the log ends in the pass line
check_pass = { tail -n 40 $(1) | grep -v "^- \|$(four_state_trailer)" | tail -n 1 | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(1); } \
	|| { echo "FAILED: $(1)"; grep -v "beats checked" $(1) | tail -n 12; exit 1; }

.PHONY: bench build cases model-test xprop clean FORCE $(addprefix run-,$(RUNS))

bench: $(addprefix run-,$(RUNS))
	@echo "bench: $(words $(RUNS)) runs passed with the $(subst _,-,$(SIM)) simulator"
	@grep -h "^FIGURE" $(BUILD)/$(SIM)/*.log | sort -u

build: $(BINARY)

$(BINARY): $(SOURCES) $(ROOT)/design.json $(ROOT)/tb/Makefile
	@mkdir -p $(BUILD)
	@echo "bench: building for two states"
	@verilator $(VERILATOR_FLAGS) --top-module mmse_engine_tb -Mdir $(BUILD)/bench $(SOURCES) -v $(CELL_MODELS) \
		> $(BUILD)/build.log 2>&1 || { tail -n 20 $(BUILD)/build.log; exit 1; }

define bench_run
ifeq ($(SIM),two_state)
run-$(1): $(BINARY)
	@mkdir -p $(BUILD)/$(SIM)
	@echo "bench: $(1)"
	@cd $(ROOT) && $(BINARY) $$($(1)_ARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/$(SIM)/$(1).log 2>&1; true
	@$$(call check_pass,$(BUILD)/$(SIM)/$(1).log)
else
run-$(1): PLUSARGS = $$($(1)_ARGS) +period_ns=$(PERIOD_NS)
run-$(1): FORCE
	@mkdir -p $(BUILD)/$(SIM)
	@echo "bench: $(1), four states"
	@cd $(ROOT) && $$(call four_state_run,mmse_engine_tb,$(SOURCES),$(CELL_MODELS),$(BUILD)/$(SIM)/$(1).log); true
	@$$(call check_pass,$(BUILD)/$(SIM)/$(1).log)
endif
endef

$(foreach run,$(RUNS),$(eval $(call bench_run,$(run))))

# Regenerate the committed cases from the model
cases:
	cd $(ROOT) && python3 model/gen_cases.py
	cd $(ROOT) && python3 model/mmse_model.py tests/cases/*

model-test:
	cd $(ROOT)/model && python3 test_model.py

# Four-state run of the reset case: no control output may be unknown after reset
xprop: PLUSARGS = +test=reset +period_ns=$(PERIOD_NS)
xprop: FORCE
	@mkdir -p $(BUILD)/xprop
	@echo "xprop: reset case in four states"
	@cd $(ROOT) && $(call four_state_run,mmse_engine_tb,$(SOURCES),$(CELL_MODELS),$(BUILD)/xprop/reset.log) ; true
	@$(ROOT)/scripts/xprop_check.sh $(BUILD)/xprop/reset.log

clean:
	rm -rf $(BUILD)
