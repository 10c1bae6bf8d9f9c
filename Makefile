# mmse_engine build

ROOT      := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     := $(ROOT)/build/flow
STAMPS    := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
WORK      := $(BUILD)/orfs
RESULTS   := $(WORK)/results/asap7/mmse_engine/base
LOGS      := $(WORK)/logs/asap7/mmse_engine/base
REPORTS   := $(WORK)/reports/asap7/mmse_engine/base
VIEWS     := $(BUILD)/views
EQUIV_DIR := $(BUILD)/equiv
SIGNOFF   := signoff/mmse_engine.toml

include tools/tools.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VT_TAGS   := L R SL
SLOW_LIBS  = $(sort $(wildcard $(foreach vt,$(VT_TAGS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
NETLIST   := $(SYNTH_DIR)/mmse_engine.v
FUNC_SDC  := constraints/mmse_engine_func.sdc
SHIFT_SDC := constraints/mmse_engine_shift.sdc

# Cells that the flow must not pick: the platform's list, flops without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*

# The stock flow, kept from remaking the synthesis netlist that it is handed
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS="$(DONT_USE)" $(PNR_MAKE_VARS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: signoff signoff-record drc-seeds drc-windows ir-feeds views-update opnet-timing clock-report doc-picture congestion-map sdc-check scan-enable-delay all synth floorplan place cts grt route final eco views equiv reset-paths ci-flow early picture vt-share clean FORCE
all: views

# Content stamps: a stage is redone only when the content of its inputs changes
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@(sha256sum $(2) $(3); echo "$(4)") | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp,synth,design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),,$(VT_TAGS) $(DONT_USE)))
$(eval $(call stamp,floorplan,$(NETLIST),tools/tools.mk tools/pnr_settings.tcl flow/config.mk flow/outline.tcl flow/start_utilization.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_mesh.tcl flow/scan_swap.tcl,$(DONT_USE)))
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb,flow/config.mk flow/scan_stitch.tcl flow/place_checks.tcl,))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb,flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl $(FUNC_SDC),))
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb,flow/config.mk flow/pre_route.tcl,))
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb,flow/config.mk,))
$(eval $(call stamp,final,$(RESULTS)/5_route.odb,flow/config.mk flow/pre_final.tcl,))
$(eval $(call stamp,eco,$(RESULTS)/6_final.gds,$(RESULTS)/6_final.odb flow/eco.tcl flow/libs.tcl flow/kit.tcl,))
$(eval $(call stamp,views,$(BUILD)/eco/mmse_engine.odb,flow/views.tcl flow/kit.tcl tools/views_settings.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC),))

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files, Vt $(VT_TAGS)"
	$(call synth_run,$(SYNTH_DIR),$(VT_TAGS),$(addprefix $(ROOT)/,$(RTL_FILES))) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -A12 "^cells" $(SYNTH_DIR)/synth.log | head -12

# Floorplan: outline, pins, scan flops, macros, taps and grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement through global placement, scan stitching, repair and legalisation
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-place
	DESIGN_ODB=$(RESULTS)/3_place.odb DEF_OUT=$(RESULTS)/3_place.def $(call pnr_script,$(ROOT)/flow/write_def.tcl) > $(LOGS)/3_write_def.log 2>&1

# Clock tree and repair
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts

# Global routing, judged before the detailed router starts
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# Detailed routing and fill
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report and GDS
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

# ECO on the routed database
eco: $(BUILD)/eco/mmse_engine.odb
$(BUILD)/eco/mmse_engine.odb: $(STAMPS)/eco.sum
	@mkdir -p $(BUILD)/eco
	cd $(BUILD)/eco && FINAL_ODB=$(RESULTS)/6_final.odb ECO_DIR=$(BUILD)/eco MMSE_SDC=$(ROOT)/$(FUNC_SDC) \
		FLOW_HOME=$(FLOW_HOME) $(call pnr_script,$(ROOT)/flow/eco.tcl) > eco.log 2>&1 || (tail -30 eco.log; exit 1)
	cp $(BUILD)/eco/mmse_engine.def $(RESULTS)/6_eco.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mmse_engine -rd in_def=$(RESULTS)/6_eco.def \
		-rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)" -rd seal_file="" \
		-rd out_file=$(BUILD)/eco/mmse_engine.gds -rd tech_file=$(WORK)/objects/asap7/mmse_engine/base/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/eco/gds.log 2>&1 || (tail -20 $(BUILD)/eco/gds.log; exit 1)

# Hand-off views, then the hand-off constraints of each mode and corner from the views'
# netlist and parasitics, in OpenSTA as sign-off times them
views: $(VIEWS)/mmse_engine.lef
$(VIEWS)/mmse_engine.lef: $(STAMPS)/views.sum
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/*.sdc
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(BUILD)/eco/views.sdc
	for corner in slow fast layout; do \
		VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) DESIGN_ODB=$(BUILD)/eco/mmse_engine.odb \
		VIEWS_SDC=$(BUILD)/eco/views.sdc FLOW_HOME=$(FLOW_HOME) $(PNR_VIEWS_VARS) \
		$(call pnr_script,$(ROOT)/flow/views.tcl) > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do for corner in ss ff; do \
		SDC_MODE=$$mode CORNER=$$(echo $$corner | tr a-z A-Z) MODE_SDC=$(ROOT)/constraints/mmse_engine_$$mode.sdc \
		NETLIST=$(VIEWS)/mmse_engine.v SPEF=$(VIEWS)/mmse_engine.spef SDC_OUT=$(VIEWS)/mmse_engine_$${mode}_$$corner.sdc \
		FLOW_HOME=$(FLOW_HOME) sta -no_init -exit $(ROOT)/flow/handoff_sdc.tcl > $(VIEWS)/sdc_$${mode}_$$corner.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "^handoff_sdc" $(VIEWS)/sdc_*.log; \
	if [ $$status -ne 0 ]; then rm -f $(VIEWS)/mmse_engine.lef; fi; exit $$status
	cp $(BUILD)/eco/mmse_engine.gds $(VIEWS)/mmse_engine.gds

# Hand-off constraints against the project's constraints, in fresh OpenSTA sessions on the
# views (HANDOFF_DIR names other hand-off files to check)
HANDOFF_DIR ?= $(VIEWS)
sdc-check: $(VIEWS)/mmse_engine.lef
	FLOW_HOME=$(FLOW_HOME) bash scripts/sdc_check.sh $(VIEWS) $(HANDOFF_DIR) $(BUILD)/sdc_check

# Insertion delay of scan_en to the last SE pin, on the views at SS and FF in shift mode
scan-enable-delay: $(VIEWS)/mmse_engine.lef
	@mkdir -p $(BUILD)/scan_enable
	@for corner in SS FF; do \
		CORNER=$$corner NETLIST=$(VIEWS)/mmse_engine.v SPEF=$(VIEWS)/mmse_engine.spef \
			SDC=$(ROOT)/constraints/mmse_engine_shift.sdc FLOW_HOME=$(FLOW_HOME) \
			sta -no_init -exit scripts/scan_enable_delay.tcl > $(BUILD)/scan_enable/$$corner.log 2>&1 || exit 1; \
		grep "^scan_enable_delay: $$corner," $(BUILD)/scan_enable/$$corner.log | tail -n 1 | grep . || exit 1; \
	done

# Equivalence of the placed netlist with the RTL, in the real folder behind the build link
EQUIV_LIBS = $(SLOW_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
equiv: $(EQUIV_DIR)/pass
$(EQUIV_DIR)/pass: $(RESULTS)/3_place.odb tools/equiv_job.py
	@rm -f $@
	@mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(EQUIV_DIR)/in/reference.v,$(EQUIV_LIBS),$(addprefix $(ROOT)/,$(RTL_FILES))) > $(EQUIV_DIR)/reference.log 2>&1
	DESIGN_ODB=$(RESULTS)/3_place.odb NETLIST_OUT=$(EQUIV_DIR)/in/placed.v $(call pnr_script,$(ROOT)/flow/write_netlist.tcl) > $(EQUIV_DIR)/netlist.log 2>&1
	$(call equiv_prepare,$$(realpath $(EQUIV_DIR)),$(SYNTH_DIR)/stages,$(EQUIV_LIBS))
	$(call equiv_run,$$(realpath $(EQUIV_DIR)),job.yaml) > $(EQUIV_DIR)/equiv.log 2>&1 || (tail -20 $(EQUIV_DIR)/equiv.log; exit 1)
	@tail -3 $(EQUIV_DIR)/equiv.log
	@touch $@

# Reset paths of the placed netlist: rst_n and the asynchronous synchronizer stages may reach
# nothing but the next stage (RESET_NETLIST=PATH checks another flat netlist)
RESET_DIR     := $(BUILD)/reset
RESET_NETLIST ?= $(RESET_DIR)/placed.v
reset-paths: $(RESET_NETLIST)
	python3 scripts/reset_paths.py $(RESET_NETLIST) $(EQUIV_LIBS)

$(RESET_DIR)/placed.v: $(RESULTS)/3_place.odb
	@mkdir -p $(RESET_DIR)
	DESIGN_ODB=$(RESULTS)/3_place.odb NETLIST_OUT=$@ $(call pnr_script,$(ROOT)/flow/write_netlist.tcl) > $(RESET_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(RESET_DIR)/netlist.log; exit 1)

# Constraint and tap checks of the placed design
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.def

# Continuous integration: synthesis through placement, floorplan and reset path checks, early sign-off
# and equivalence
ci-flow: place
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk
	$(MAKE) --no-print-directory reset-paths
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.def
	$(MAKE) --no-print-directory equiv

# Layout picture, the standard cells coloured by unit, drawn by the open tool from the DEF
PICTURE_DEF = $(firstword $(wildcard $(BUILD)/eco/mmse_engine.def $(RESULTS)/3_place.def))
PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
picture:
	python3 scripts/unit_cells.py $(PICTURE_DEF) $(BUILD)/unit_cells.txt $(PICTURE_LEFS) > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)
	DESIGN_DEF=$(PICTURE_DEF) UNIT_CELLS=$(BUILD)/unit_cells.txt PICTURE=$(BUILD)/mmse_engine.png \
		FLOW_HOME=$(FLOW_HOME) $(call open_pnr_gui,$(ROOT)/flow/picture.tcl) >> $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)
	@grep -h "^unit_cells\|^picture" $(BUILD)/picture.log

# Global-route congestion of the run, drawn by the open tool from the router's stored grid
congestion-map: $(RESULTS)/5_1_grt.odb
	@mkdir -p $(BUILD)/congestion
	GRT_ODB=$(RESULTS)/5_1_grt.odb DEF_OUT=$(BUILD)/congestion/5_1_grt.def USAGE_OUT=$(BUILD)/congestion/usage.txt \
		$(call pnr_script,$(ROOT)/flow/congestion_dump.tcl) > $(BUILD)/congestion/run.log 2>&1 || (tail -20 $(BUILD)/congestion/run.log; exit 1)
	DESIGN_DEF=$(BUILD)/congestion/5_1_grt.def USAGE=$(BUILD)/congestion/usage.txt PICTURE=$(BUILD)/congestion/congestion.png \
		FLOW_HOME=$(FLOW_HOME) $(call open_pnr_gui,$(ROOT)/flow/congestion_map.tcl) >> $(BUILD)/congestion/run.log 2>&1 || (tail -20 $(BUILD)/congestion/run.log; exit 1)
	@grep -h "^congestion" $(BUILD)/congestion/run.log

# The README's picture: the layout picture at half size, written to doc/layout.png without time
# stamps, so that a rebuild of the same layout gives the same file
doc-picture: picture
	convert $(BUILD)/mmse_engine.png -resize 50% -define png:exclude-chunks=date,time doc/layout.png

# Share of SLVT cells
vt-share:
	python3 scripts/vt_share.py $(firstword $(wildcard $(BUILD)/eco/mmse_engine.def $(RESULTS)/6_final.def $(RESULTS)/3_place.def))

# Routed timing of the operand network by path group: SRAM read, lane operand, write-back.
# OPNET_PARASITICS=FOLDER reads FOLDER/SS.spef and FOLDER/FF.spef (sign-off's parasitics),
# else the views' SPEF serves both corners.
OPNET_PARASITICS ?=
opnet-timing: $(VIEWS)/mmse_engine.lef
	@mkdir -p $(BUILD)/opnet
	@rm -f $(BUILD)/opnet/*.rpt
	for corner in SS FF; do \
		spef=$(VIEWS)/mmse_engine.spef; [ -z "$(OPNET_PARASITICS)" ] || spef=$(OPNET_PARASITICS)/$$corner.spef; \
		[ -f $$spef ] || { echo "opnet_timing: FAIL, no parasitics $$spef"; exit 1; }; \
		echo "opnet_timing: $$corner parasitics $$spef"; \
		CORNER=$$corner DESIGN_DEF=$(BUILD)/eco/mmse_engine.def DESIGN_SPEF=$$spef \
		REPORT_DIR=$(BUILD)/opnet FLOW_HOME=$(FLOW_HOME) $(call open_pnr_script,$(ROOT)/scripts/opnet_timing.tcl) \
		> $(BUILD)/opnet/run_$$corner.log 2>&1 || (tail -20 $(BUILD)/opnet/run_$$corner.log; exit 1) || exit 1; \
	done
	@grep -h "^opnet_timing" $(BUILD)/opnet/run_SS.log $(BUILD)/opnet/run_FF.log

# Clock insertion delay, skew and utilization of the routed design at both corners
clock-report: $(VIEWS)/mmse_engine.lef
	@mkdir -p $(BUILD)/clock
	DESIGN_DEF=$(BUILD)/eco/mmse_engine.def DESIGN_SPEF=$(VIEWS)/mmse_engine.spef REPORT_DIR=$(BUILD)/clock \
		FLOW_HOME=$(FLOW_HOME) $(call open_pnr_script,$(ROOT)/scripts/clock_report.tcl) > $(BUILD)/clock/run.log 2>&1 \
		|| (tail -20 $(BUILD)/clock/run.log; exit 1)
	@grep "^clock_report" $(BUILD)/clock/run.log

# Everything from a clean checkout to the hand-off views, then the sign-off with the release bars,
# the operand-network report on sign-off's parasitics, DRC on two more draws of windows and the
# project's own checks. The release bars compare the figures with runs/signoff.csv, which
# signoff-record renews.
SIGNOFF_OUT := build/signoff_release
signoff: views picture congestion-map clock-report
	@status=0; \
	signoff run $(SIGNOFF) --release --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory opnet-timing OPNET_PARASITICS=$(ROOT)/$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory drc-seeds || status=1; \
	$(MAKE) --no-print-directory drc-windows || status=1; \
	python3 scripts/slot_cycles.py || status=1; \
	$(MAKE) -C tb xprop || status=1; \
	$(MAKE) -C tests/scan scan || status=1; \
	$(MAKE) --no-print-directory vt-share || status=1; \
	$(MAKE) --no-print-directory reset-paths || status=1; \
	$(MAKE) --no-print-directory sdc-check || status=1; \
	$(MAKE) --no-print-directory scan-enable-delay || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed, see above"; fi; \
	exit $$status

# Renew runs/signoff.csv from the built design, in a sign-off run of its own (RECORD_ONLY=CHECKS
# limits it to the checks that give figures)
RECORD_ONLY ?=
signoff-record:
	signoff run $(SIGNOFF) --record $(if $(RECORD_ONLY),--only $(RECORD_ONLY)) --out build/signoff_record

# Sign-off's DRC on more draws of windows than the default one, each in its own folder
DRC_SEEDS ?= 2 3
drc-seeds:
	@status=0; jobs=; \
	for seed in $(DRC_SEEDS); do \
		signoff run $(SIGNOFF) --only drc --seed $$seed --out build/signoff_drc_seed$$seed \
			> build/signoff_drc_seed$$seed.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for seed in $(DRC_SEEDS); do echo "drc seed $$seed:"; tail -n 4 build/signoff_drc_seed$$seed.log; done; \
	exit $$status

# Which of the die's DRC windows the passed draws of sign-off's DRC in this build have covered
# (the default draw and each seed's), with a map and what the windows left out hold
DRC_FOLDERS ?= $(patsubst %/report.json,%,$(wildcard $(SIGNOFF_OUT)/report.json build/signoff_drc_seed*/report.json))
drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py --jobs 4 --map build/drc_windows.txt \
		--def $(BUILD)/eco/mmse_engine.def --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
		$(DRC_FOLDERS)

# Sign-off's IR drop under other feeds than the bump array of the integration notes: every M9
# strap fed at its two ends only, and coarser bump arrays centred on the macro. A drop over
# the limit is a result here, so only a run that judges no drop fails the target. Each
# folder is cleared first, so that a run that stops early leaves no old report to read.
IR_FEEDS ?= edges pitch86 pitch130
edges_FEED := --edges
pitch86_FEED := --pitch 86.4 --pads 3 --first 37.96 42.66
pitch130_FEED := --pitch 129.6 --pads 2 --first 59.56 64.26
ir-feeds:
	@mkdir -p build/ir_feeds
	@$(foreach feed,$(IR_FEEDS),python3 scripts/feed_points.py $($(feed)_FEED) --source $(SIGNOFF) \
		--write build/ir_feeds/$(feed).toml || exit 1;)
	@jobs=; \
	for feed in $(IR_FEEDS); do \
		rm -rf build/ir_feeds/$$feed; \
		signoff run build/ir_feeds/$$feed.toml --only ir --out build/ir_feeds/$$feed \
			> build/ir_feeds/$$feed.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job; done; \
	python3 scripts/ir_summary.py $(addprefix build/ir_feeds/,$(IR_FEEDS))

# The committed views: the LEF and both Liberty views of the last 'make views', which sign-off's
# rebuilt check holds to the build
views-update: $(VIEWS)/mmse_engine.lef
	@mkdir -p views
	cp $(VIEWS)/mmse_engine.lef $(VIEWS)/mmse_engine_ss.lib $(VIEWS)/mmse_engine_ff.lib views/

clean:
	rm -rf $(BUILD)

# Liberty views against the flat netlist and parasitics, per port, in a port-register wrapper
.PHONY: views-check
views-check: $(VIEWS)/mmse_engine.lef
	FLOW_HOME=$(FLOW_HOME) bash scripts/views_check.sh $(VIEWS) $(BUILD)/views_check
